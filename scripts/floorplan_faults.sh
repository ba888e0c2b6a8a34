#!/usr/bin/env bash
# =============================================================================
# floorplan_faults.sh
# Floorplan check against planted faults
# =============================================================================

set -uo pipefail
level="$1"
writer="openroad -no_init -no_splash -exit -threads 4 tests/cases/floorplan_fault.tcl"
failed=0

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
# Each case edits a copy of the placed DEF, and the check must fail on it with
# the message after the bar. The utilization case edits the DEF from before
# placement, which the check takes the cell area from.
if [ "$level" = bank ]; then
  cases=(
    "macro_orientation|, not MY"
    "pin_west_edge|is on the west edge, not east"
    "pin_wrong_half|is on the north half of the east edge"
    "pin_layer|is on M7, outside M2 to M6"
    "halo_intrusion|cells lie inside the halo of"
    "chain_too_long|flops, more than 200"
    "utilization|is outside 56% +/- 2 points"
    "slvt_share|cells are SLVT, more than 25%"
    "flop_off_chain|scan flops are on no chain"
  )
else
  cases=(
    "macro_orientation|u_bank_2 is east north R0, not east north MY"
    "pin_outside_spine|pins: req_valid at x"
    "scan_pin_wrong_edge|scan_in[0] is on the south edge, not north"
    "channel|to u_bank_0 is"
    "chain_across_partition|crosses a partition"
  )
fi

# -----------------------------------------------------------------------------
# Clean input
# -----------------------------------------------------------------------------
# A case counts only if its message is absent on the clean input, so a clean
# input that breaks other rules still gives a valid test.
clean_log="$FAULT_DIR/${level}_clean.log"
if ! $FLOORPLAN_CHECK > "$clean_log" 2>&1; then
  echo "$level: the clean input breaks $(grep -c 'FLOORPLAN FAIL' "$clean_log") rules, see $clean_log"
fi

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
for entry in "${cases[@]}"; do
  fault="${entry%%|*}"
  message="${entry#*|}"
  faulty="$FAULT_DIR/${level}_${fault}.def"
  log="$FAULT_DIR/${level}_${fault}.log"
  if grep -q -F -- "$message" "$clean_log"; then
    echo "$level $fault: the clean input already has the line '$message'"
    failed=$((failed + 1))
    continue
  fi
  if [ "$fault" = utilization ]; then
    source_def="$FLOORPLAN_START_DEF"
    checked=(FLOORPLAN_START_DEF="$faulty")
  else
    source_def="$FLOORPLAN_DEF"
    checked=(FLOORPLAN_DEF="$faulty")
  fi
  if ! FLOORPLAN_DEF="$source_def" FLOORPLAN_FAULT="$fault" FLOORPLAN_FAULT_DEF="$faulty" \
       $writer > "$log.write" 2>&1; then
    echo "$level $fault: the fault could not be written"
    failed=$((failed + 1))
    continue
  fi
  if env "${checked[@]}" $FLOORPLAN_CHECK > "$log" 2>&1; then
    echo "$level $fault: the check passed"
    failed=$((failed + 1))
  elif line="$(grep -F -- "$message" "$log")"; then
    echo "$level $fault: $line"
  else
    echo "$level $fault: failed without the line '$message'"
    failed=$((failed + 1))
  fi
done

# Flow settings that route signals one layer too high
if [ "$level" = bank ]; then
  settings="$FAULT_DIR/bank_settings.tcl"
  source_file="$(grep -l set_routing_layers $FLOORPLAN_SETTINGS | head -1)"
  sed 's/-signal M2-M6/-signal M2-M7/' "$source_file" > "$settings"
  log="$FAULT_DIR/bank_settings.log"
  if grep -q -F -- "routes signals on M2-M7" "$clean_log"; then
    echo "bank settings: the clean input already has the line"
    failed=$((failed + 1))
  elif FLOORPLAN_SETTINGS="$settings" $FLOORPLAN_CHECK > "$log" 2>&1; then
    echo "bank settings: the check passed"
    failed=$((failed + 1))
  elif line="$(grep -F -- "routes signals on M2-M7" "$log")"; then
    echo "bank settings: $line"
  else
    echo "bank settings: failed without the expected line"
    failed=$((failed + 1))
  fi
fi

exit $failed
