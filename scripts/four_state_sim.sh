#!/usr/bin/env bash
# Four-state Icarus run of the RTL from an unknown start, see tb/pab_four_state_tb.sv
#
# Arguments ending in .sv replace the RTL file of the same name, and arguments starting with + go
# to the simulator. Either makes a bad input for seeing the check fail, for example:
#   scripts/four_state_sim.sh +skip_core_reset
#   sed '/if (rst) begin/,/end else/{/result_valid <= 1.b0;/d}' rtl/pab_fit.sv > build/g/bad/pab_fit.sv
#   scripts/four_state_sim.sh build/g/bad/pab_fit.sv
# Icarus takes an X condition as false, so a register whose if-else lands on a constant before
# the reset (pslverr in the bridge, for one) is not caught this way.
set -u
cd "$(dirname "$0")/.."

out=build/g/four_state
mkdir -p "$out"

for tool in iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "four-state: $tool is not installed" >&2
    exit 1
  fi
done

replacements=()
plusargs=()
for argument in "$@"; do
  case "$argument" in
    +*) plusargs+=("$argument") ;;
    *.sv)
      if [ ! -f "$argument" ]; then
        echo "four-state: $argument does not exist" >&2
        exit 1
      fi
      replacements+=("$argument") ;;
    *)
      echo "four-state: cannot use argument $argument" >&2
      exit 1 ;;
  esac
done

# RTL in files.f order, with the replacements
sources=()
while read -r line; do
  line="${line%%#*}"
  line="$(echo "$line" | xargs)"
  [ -z "$line" ] && continue
  for replacement in "${replacements[@]+"${replacements[@]}"}"; do
    if [ "$(basename "$replacement")" = "$(basename "$line")" ]; then
      echo "four-state: $line replaced by $replacement"
      line="$replacement"
    fi
  done
  sources+=("$line")
done < rtl/files.f

start=$(date +%s.%N)

# Icarus notes that an always_comb reading a constant part select wakes on the whole vector; that is harmless
if ! iverilog -g2012 -o "$out/pab_four_state.vvp" -s pab_four_state_tb "${sources[@]}" \
    sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/ICGx1_ASAP7_75t_L.sv tb/pab_four_state_tb.sv \
    > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log" | head -20
  echo "four-state: compile failed, see $out/compile.log" >&2
  exit 1
fi

timeout 300 vvp -n "$out/pab_four_state.vvp" "${plusargs[@]+"${plusargs[@]}"}" > "$out/run.log" 2>&1
status=$?
end=$(date +%s.%N)

grep -e "^FAIL" -e "^four-state:" "$out/run.log"
verdict=$(grep -e "^FOUR STATE" "$out/run.log" | tail -1)
printf "four-state run %.1f s\n" "$(echo "$end - $start" | bc)"
if [ $status -ne 0 ] || [ "$verdict" != "FOUR STATE PASS" ]; then
  echo "FOUR STATE FAIL (simulator status $status), see $out/run.log"
  exit 1
fi
echo "FOUR STATE PASS"
