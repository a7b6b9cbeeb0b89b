#!/bin/bash
# Shows each testbench check failing once: every injected fault must make its case
# fail with its own message, and the case runner must fail on a missing simulator, an
# unknown case and a crash.
simulator=$1
log_dir=$2
mkdir -p "$log_dir"
caught=0
missed=0

judge() {
  local name=$1 status=$2 log=$3 pattern=$4
  if [ "$status" != 0 ] && grep -q -- "$pattern" "$log"; then
    echo "PASS $name: failed as it must ($pattern)"
    caught=$((caught + 1))
  else
    echo "FAIL $name: not caught (exit $status, no line matching '$pattern')"
    missed=$((missed + 1))
  fi
}

if [ ! -x "$simulator" ]; then
  echo "simulator $simulator missing"
  echo "0 passed, 1 failed"
  exit 1
fi

# A clean control run of the case, then one run per fault in that case, two at a time.
# Each entry is the fault's name and the message its check must print.
run_group() {
  local case_name=$1 label=$2
  shift 2
  timeout 900 "$simulator" --case="$case_name" > "$log_dir/$label-control.log" 2>&1
  local control=$?
  if [ $control = 0 ]; then
    echo "PASS $label-control: the $case_name case passes without a fault"
    caught=$((caught + 1))
  else
    echo "FAIL $label-control: the $case_name case fails without a fault (exit $control), so the runs below prove less"
    missed=$((missed + 1))
  fi
  local pids=() entry name pattern
  for entry in "$@"; do
    name=${entry%%|*}
    ( timeout 900 "$simulator" --case="$case_name" --inject="$name" > "$log_dir/$name.log" 2>&1
      echo $? > "$log_dir/$name.status" ) &
    pids+=($!)
    if [ ${#pids[@]} -ge 2 ]; then wait "${pids[0]}"; pids=("${pids[@]:1}"); fi
  done
  wait
  for entry in "$@"; do
    name=${entry%%|*}
    pattern=${entry#*|}
    judge "inject-$name" "$(cat "$log_dir/$name.status" 2>/dev/null || echo missing)" "$log_dir/$name.log" "$pattern"
  done
}

# the smoke case's checks of the pins, the counters, the replay and the engine's verdicts
run_group smoke smoke \
  "latency|us after its last byte arrived" \
  "preamble|frame without a 7-byte preamble and SFD" \
  "gap|transmit gap of 5 bytes, under 8" \
  "counter|counter port 0 rx frames is" \
  "verdict|result " \
  "relay|relays not energized with the watchdog alive" \
  "verdict-cycle|verdict on the engine's bus in the cycle after its cookie result" \
  "verdict-polarity|in the cycle after the cookie result of" \
  "verdict-past-deadline|cycles its deadline allows" \
  "hit-drop|but not in the cycle after a cookie result" \
  "deferred-verdict|while its deferred lookup waited for its re-lookup" \
  "defer-missed|was not deferred, but" \
  "slot-missed|found room in the re-lookup slot at its S9" \
  "queue-order|was taken at S1, but the head of the insert queue is" \
  "insert-grant-lost|the insert reached S8 without its take at S1"

# the capture case's checks, each with its own fault
run_group capture capture \
  "capture-reason|, expected reason" \
  "capture-rate|which the sampling rule at one in 16 does not select" \
  "capture-lost|counter 14 moved by" \
  "capture-order|is out of drop order" \
  "capture-stamp|not above the previous record" \
  "capture-bytes|matches no frame that port" \
  "capture-room|was selected and not captured while the store held at most 15" \
  "capture-held|while CAPTURE_PENDING shows the port" \
  "capture-empty|emptied: CAPTURE_HELD" \
  "capture-readback| after writing 0x" \
  "capture-rare|fragment records for" \
  "capture-keep|receive reset of ports 2 and 3" \
  "capture-pop|CAPTURE_POP of ports 5 and 6" \
  "capture-reset|after the core reset and a CAPTURE_POP of every port" \
  "capture-unavailable|capture-table-unavailable: record 0" \
  "phy-irq|after clearing every bit with no event" \
  "phy-status|with both phy_int_n high" \
  "host-int|host_int_n low with IRQ_STATUS clear"

# the deadline case's counter and record checks
run_group deadline deadline \
  "late|counters 8 and 15 are" \
  "discarded|engine counter 12 (lookups discarded past their deadline) is" \
  "late-record|record 0: word 1"

# The checks of deferred misses and their re-lookups, on short-b, whose mixed traffic
# defers two misses behind pending inserts and grants both re-lookups.
run_group short-b short-b \
  "defer-twice|deferred its miss a second time" \
  "defer-unwarranted|deferred its miss with no insert of its b0 and tag pending" \
  "relookup-order|its re-lookup reached S8 ahead of the insert" \
  "relookup-grant-age|was granted at S1 at age 125, past 124" \
  "relookup-as-discard|was discarded at S1 at age" \
  "relookup-lost|its re-lookup reached S8 without its take at S1" \
  "relookup-head|the head of the insert queue is a re-lookup\\|but the re-lookup slot holds another\\|from the re-lookup slot" \
  "relookup-fields|fields differ from the deferred lookup" \
  "relookup-resolved|its re-lookup reached S8 after its frame had been resolved without it" \
  "relookup-stuck|its re-lookup was neither granted nor discarded" \
  "insert-order|ahead of the older pending insert" \
  "slot-held|held both its places at its S9, and S1 took neither"

# the re-lookup slot, which the held burst of aging-admission uses
run_group aging-admission aging-admission \
  "early-untaken|one of them not yet taken at S1"

# The pending checks, on two-insert-answer, whose answers each meet two untaken inserts
# of their flow, one of them with the two inserts on either side of the ring's end
run_group two-insert-answer two-insert-answer \
  "pending-serial|was next" \
  "pending-uncreated|passed but created no pending entry" \
  "pending-insert|but its cookie result created" \
  "pending-ineligible|none of them still to be taken at S1" \
  "pending-entry|: pending entry [0-9a-f]* expected" \
  "pending-verdict|had a drop verdict on the engine's bus after passing its pending check" \
  "pending-missed|(an insert no longer kept), but it was neither deferred nor checked" \
  "pending-newest|but the newest of the untaken inserts of its b0 and tag" \
  "pending-several-lost|2 of the 2 pending inserts of its b0 and tag were not yet taken at S1" \
  "pending-changed-hit|which it must write as a new entry" \
  "twin-reply|whose reply needs its answer and whose next segment needs the reply" \
  "twin-unheld|no answer found two untaken inserts of its flow" \
  "twin-unwrapped|so the phase did not check the choice across the ring's end"

# the runner's own failure paths
runner=$(dirname "$0")/run_cases.sh
bash "$runner" /nonexistent/Vtb_top "$log_dir/runner-missing" smoke > "$log_dir/runner-missing.log" 2>&1
judge "runner-missing-simulator" $? "$log_dir/runner-missing.log" "aborted without its closing count"
bash "$runner" "$simulator" "$log_dir/runner-unknown" no-such-case > "$log_dir/runner-unknown.log" 2>&1
judge "runner-unknown-case" $? "$log_dir/runner-unknown.log" "^0 passed, 1 failed"
crasher=$log_dir/crashing-simulator
printf '#!/bin/bash\necho "PASS early-phase (0 failures)"\nkill -SEGV $$\n' > "$crasher"
chmod +x "$crasher"
bash "$runner" "$crasher" "$log_dir/runner-crash" smoke > "$log_dir/runner-crash.log" 2>&1
judge "runner-crash" $? "$log_dir/runner-crash.log" "aborted without its closing count"

echo "$caught passed, $missed failed"
[ $missed -eq 0 ]
