#!/bin/bash
# Shows each check of the flow engine testbench failing once: every injection must make
# its case fail with the check's own message, and each case passes without one.
simulator=$1
log_dir=$2
mkdir -p "$log_dir"
caught=0
missed=0

if [ ! -x "$simulator" ]; then
  echo "simulator $simulator missing"
  echo "0 passed, 1 failed"
  exit 1
fi

# injection, case and the messages its checks must print
faults=(
  "verdict-cycle|deferral|cookie result, which called for a pass after 2"
  "verdict-pass|deferral|cookie result, which called for a pass after 1"
  "verdict-unseen|deferral|in the cycle after its cookie result"
  "verdict-age|deferral|past its deadline"
  "hit-drop|deferral|after a hit"
  "verdict-before-s8|deferral|while its lookup was before its S8"
  "defer-predict|deferral|matching inserts pending after its S8"
  "defer-twice|deferral|and a re-lookup"
  "early-untaken|move_chains|one of them not yet taken"
  "deferred-verdict|deferral|while its lookup was deferred"
  "cookie-stage|deferral|cookie result for a lookup that did not miss"
  "s8-unknown|deferral|S8 lookup of no outstanding request"
  "relookup-unexpected|deferral|reached S8 again while hit"
  "relookup-order|deferral|it was deferred behind"
  "relookup-grant-age|deferral|granted at age 125, past 124"
  "relookup-undeferred|deferral|re-lookup granted for no deferred lookup"
  "grant-kind|deferral|insert queue grant of the wrong kind"
  "insert-grant-unseen|deferral|insert retired with no pending insert granted"
  "relookup-discard-age|relookup_stale|at age 124, not past 124"
  "stale-undeferred|relookup_stale|for no deferred lookup"
  "counter-12|relookup_stale|counter 12 events for"
  "deferral-ack-forged|deferral|deferral: the handshake ACK did not pass"
  "deferral-retransmission-forged|deferral|the retransmitted handshake ACK did not pass"
  "deferral-answer-late|deferral|no server segment was deferred and then passed"
  "deferral-answer-undeferred|deferral|missed the pending insert was not deferred"
  "deferral-answer-forged|deferral|deferral: the server segment was dropped"
  "deferral-unrelated-on-flow|deferral|the unrelated miss was deferred|no unrelated miss was dropped beside"
  "deferral-unrelated-valid|deferral|the unrelated miss was not dropped"
  "deferral-forged-legit|deferral|the forged ACK on the pending flow passed|no forged ACK was deferred and then dropped"
  "deferral-no-retransmission|deferral|no re-lookup missed while a matching insert was pending"
  "stale-ack-forged|relookup_stale|re-lookup stale: the handshake ACK did not pass"
  "stale-answer-late|relookup_stale|the server segment was not deferred"
  "stale-short-hold|relookup_stale|the discarded re-lookup got a verdict|re-lookup was not discarded|the discarded re-lookup reached S8"
  "stale-counter|relookup_stale|did not count the one re-lookup discarded"
  "stale-later-forged|relookup_stale|next server segment did not hit"
  "displacing-held|stash_full|behind an insert that was not held"
  "displacing-ack|stash_full|displacing inserts: a handshake ACK did not pass"
  "displacing-answer|stash_full|displacing inserts: an answer did not pass"
  "displacing-held-count|stash_full|inserts held other than those beyond the stash"
  "closed-held-pass|closed_held|got no pass verdict"
  "closed-held-counter|closed_held|engine counter 12 rose"
  "closed-held-pass-late|closed_held|passed only at its insert's grant"
  "inphase-pass|inphase_empty|handshake ACKs passed"
  "inphase-discard|inphase_empty|re-lookups discarded at S1 at the rated rates"
  "inphase-late|inphase_empty|verdicts past age 188 at the rated rates"
)

# control runs, then the injections, eight at a time
cases=$(for entry in "${faults[@]}"; do rest=${entry#*|}; echo "${rest%%|*}"; done | sort -u)
runs=()
for name in $cases; do runs+=("control-$name|$name|"); done
for entry in "${faults[@]}"; do runs+=("$entry"); done
pids=()
for entry in "${runs[@]}"; do
  name=${entry%%|*}
  rest=${entry#*|}
  case_name=${rest%%|*}
  inject=--inject=$name
  [[ $name == control-* ]] && inject=
  ( timeout 900 "$simulator" "$case_name" $inject +verilator+rand+reset+2 > "$log_dir/$name.log" 2>&1
    echo $? > "$log_dir/$name.status" ) &
  pids+=($!)
  if [ ${#pids[@]} -ge 8 ]; then wait "${pids[0]}"; pids=("${pids[@]:1}"); fi
done
wait

for entry in "${runs[@]}"; do
  name=${entry%%|*}
  rest=${entry#*|}
  case_name=${rest%%|*}
  pattern=${rest#*|}
  status=$(cat "$log_dir/$name.status" 2>/dev/null || echo missing)
  if [[ $name == control-* ]]; then
    if [ "$status" = 0 ]; then
      echo "PASS $name: $case_name passes without an injection"
      caught=$((caught + 1))
    else
      echo "FAIL $name: $case_name fails without an injection (exit $status)"
      missed=$((missed + 1))
    fi
  else
    absent=
    IFS='|' read -r -a patterns <<< "$pattern"
    for one in "${patterns[@]}"; do
      grep -q "^FAIL.*$one" "$log_dir/$name.log" || absent="$absent '$one'"
    done
    if [ "$status" != 0 ] && [ -z "$absent" ]; then
      echo "PASS $name: $case_name failed as it must ($pattern)"
      caught=$((caught + 1))
    else
      echo "FAIL $name: not caught in $case_name (exit $status, no FAIL line matching$absent)"
      missed=$((missed + 1))
    fi
  fi
done
echo "$caught passed, $missed failed"
[ "$missed" = 0 ]
