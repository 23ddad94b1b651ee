#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# arbiter_equiv.sh: speed grade arbiter against the base arbiter
# -----------------------------------------------------------------------------

# Usage: speed/arbiter_equiv.sh BASE_RTL GRADE_RTL WORK
#
# Both arbiters keep the same registers, so ports and registers are matched by
# name and every cone between them is proven with a SAT solver. The guess
# table is left unmatched, because the base overwrites it while it selects.
set -u
cd "$(dirname "$0")/.."

base=${1:?usage: arbiter_equiv.sh BASE_RTL GRADE_RTL WORK}
grade=${2:?usage: arbiter_equiv.sh BASE_RTL GRADE_RTL WORK}
work=${3:?usage: arbiter_equiv.sh BASE_RTL GRADE_RTL WORK}
mkdir -p "$work"

for file in "$base" "$grade" rtl/prf_pkg.sv rtl/prf_clock_gate.sv; do
  [ -f "$file" ] || { echo "FAIL  arbiter equivalence could not run: $file is missing"; exit 1; }
done

# Clock gate cell as logic, the same in both
cat > "$work/icg_model.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
EOF
echo guess > "$work/unmatched.txt"

for side in base grade; do
  if [ "$side" = base ]; then source=$base; else source=$grade; fi
  if ! yosys -q -l "$work/$side.log" -p "read_slang $work/icg_model.sv rtl/prf_pkg.sv rtl/prf_clock_gate.sv $source \
         --top prf_arbiter; proc; flatten; opt_clean; rename prf_arbiter $side; write_rtlil $work/$side.il" \
       > /dev/null 2>&1; then
    echo "FAIL  arbiter equivalence could not run: $source does not elaborate (see $work/$side.log)"
    exit 1
  fi
done

yosys -l "$work/equiv.log" -p "read_rtlil $work/base.il; read_rtlil $work/grade.il; \
  equiv_make -blacklist $work/unmatched.txt base grade equiv; hierarchy -top equiv; \
  equiv_simple; equiv_induct; equiv_status -assert" > /dev/null 2>&1
if grep -q "Equivalence successfully proven" "$work/equiv.log"; then
  echo "pass  arbiter equivalence: $(grep -o 'Found [0-9]* \$equiv cells' "$work/equiv.log" | tail -n 1 | cut -d' ' -f2) points proven"
  exit 0
fi
echo "FAIL  arbiter equivalence: $(grep -o 'Found [0-9]* unproven.*' "$work/equiv.log" | tail -n 1) (see $work/equiv.log)"
exit 1
