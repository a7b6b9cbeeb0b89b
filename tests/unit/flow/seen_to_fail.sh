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
  "slot-held|move_chains|with no room in the re-lookup slot"
  "slot-unused|move_chains|found room in the re-lookup slot at its S9"
  "slot-one-place|slot_full|with no room in the re-lookup slot"
  "slot-three-places|slot_full|found room in the re-lookup slot at its S9"
  "slot-order|slot_full|ahead of port [0-9]* handle [0-9]*, which went round first"
  "deferred-verdict|deferral|while its lookup was deferred"
  "cookie-stage|deferral|cookie result for a lookup that did not miss"
  "s8-unknown|deferral|S8 lookup of no outstanding request"
  "relookup-unexpected|deferral|reached S8 again while hit"
  "relookup-order|deferral|it was deferred behind"
  "relookup-grant-age|slot_full|granted at age 125, past 124"
  "relookup-undeferred|slot_full|re-lookup granted for no deferred lookup"
  "grant-kind|slot_full|insert queue grant of the wrong kind"
  "insert-grant-unseen|deferral|insert retired with no pending insert granted"
  "relookup-discard-age|slot_full|at age 124, not past 124"
  "stale-undeferred|slot_full|for no deferred lookup"
  "counter-12|relookup_stale|counter 12 events for"
  "deferral-ack-forged|deferral|deferral: the handshake ACK did not pass"
  "deferral-retransmission-forged|deferral|the retransmitted handshake ACK did not pass"
  "deferral-data-unseen|deferral|no data segment queued a second insert"
  "deferral-data-uncookied|deferral|the client's data segment did not pass"
  "deferral-alias-forged|deferral|flow with the same b0 and tag did not pass"
  "deferral-answer-late|deferral|no server segment was deferred behind the second insert"
  "deferral-answer-undeferred|deferral|missed with every insert of its flow granted was not deferred"
  "deferral-answer-check-other|deferral|was not checked against the newest one"
  "deferral-answer-forged|deferral|deferral: the server segment was dropped"
  "deferral-unrelated-on-flow|deferral|the unrelated miss was deferred|no unrelated miss was dropped beside|the unrelated miss had a pending check"
  "deferral-unrelated-valid|deferral|the unrelated miss was not dropped"
  "deferral-forged-legit|deferral|the forged ACK on the pending flow passed|no forged ACK was deferred and then dropped"
  "deferral-no-alias|deferral|no re-lookup missed while a matching insert was pending"
  "stale-ack-forged|relookup_stale|re-lookup stale: the handshake ACK did not pass"
  "stale-answer-late|relookup_stale|did not miss with both inserts waiting at S1"
  "stale-data-late|relookup_stale|did not queue a second insert"
  "stale-data-uncookied|relookup_stale|the client's data segment did not pass"
  "stale-short-hold|relookup_stale|did not miss with both inserts waiting at S1|the server segment was deferred"
  "stale-counter|relookup_stale|engine counter 12 rose with no request discarded"
  "stale-check-unseen|relookup_stale|was not checked against D's entry"
  "stale-check-failed|relookup_stale|did not pass its check on D's entry"
  "stale-later-forged|relookup_stale|next server segment did not hit"
  "stale-old-after-insert|relookup_stale|old forged ACK was not sent round from the slot"
  "stale-old-checked|relookup_stale|old forged ACK had a pending check of a granted insert"
  "stale-old-young|relookup_stale|old forged ACK was not discarded from the slot|no cookie result came for the miss"
  "pending-ignored-created|relookup_stale|discarded re-lookup created a pending entry"
  "pending-uncreated|pending_answer|created no pending entry"
  "insert-pend-other|pending_answer|wrote pending entry [0-9]*, its own is"
  "check-undue|pending_answer|and due none"
  "check-order|pending_answer|out of S8 order"
  "check-serial|pending_answer|the newest untaken match's is"
  "check-lowest-place|several_pending|the newest untaken match's is"
  "check-highest-place|several_pending|the newest untaken match's is"
  "check-single|several_pending|and due none"
  "check-after-insert|pending_answer|after the insert of entry"
  "check-entry|pending_answer|differs from the model: pending entry|pending answer: the trace differs from the model"
  "check-missing|pending_answer|before its pending check"
  "check-ignored|pending_answer|ignored, but its lookup is"
  "check-again|pending_answer|acted on (again 3) after its pending check passed"
  "ignored-created|pending_answer|ignored cookie result created a pending entry"
  "check-drop|pending_answer|drop verdict for port .* after its pending check passed"
  "check-verdict-late|pending_answer|after its ignored cookie result"
  "reserved-leak|pending_answer|reservations held by an idle engine"
  "answer-late|pending_answer|did not pass on its first S8's pending check|written before its answer reached S8"
  "answer-deferred|pending_answer|an answer was deferred"
  "answer-insert-unseen|pending_answer|an insert did not write its own pending entry"
  "answer-forgery-deferred|pending_answer|the forged ACK was deferred"
  "answer-forged|pending_answer|an answer got no pass verdict|did not pass on its first S8's pending check"
  "answer-age|pending_answer|verdict came at age 189, past 188"
  "answer-reply-unacked|pending_answer|the client's data behind an answer did not pass at its first S8"
  "answer-unheld|pending_answer|an insert was not held for a stash entry|no insert was held 200 cycles"
  "answer-update-missing|pending_answer|an insert wrote no update of its answer"
  "answer-forgery-legit|pending_answer|forged ACK did not fail a pending check|forged ACK was not dropped"
  "answer-later-forged|pending_answer|server's ACK after an insert did not hit in the table"
  "several-unwrapped|several_pending|no round wrapped the ring below the newest insert"
  "several-answer-forged|several_pending|did not pass its check on the newest insert"
  "several-update-missing|several_pending|did not write the server's update as a new entry"
  "several-reply-forged|several_pending|client's ACK of the server's data did not pass"
  "held-unanswered|checked_insert_held|did not write its own entry with the server's update"
  "held-control-answered|checked_insert_held|without a check did not become an update"
  "held-update-missing|checked_insert_held|did not write its own entry with the server's update"
  "held-reply-forged|checked_insert_held|client's next ACK did not pass"
  "slot-full-unraised|slot_full|R did not find P and Q in both places of the re-lookup slot"
  "slot-full-fast|slot_full|R did not find P and Q in both places of the re-lookup slot"
  "slot-full-forged|slot_full|R did not pass on its re-lookup behind the insert"
  "displacing-held|stash_full|behind an insert that was not held"
  "displacing-unchecked|stash_full|waited at S1 did not pass on its pending entry"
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
