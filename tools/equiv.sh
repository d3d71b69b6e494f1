#!/bin/sh
set -eu

netlist=$1
work=$2
hints=$3
scan=$4
shift 4

ref=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
$ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
# bond pads, pad ring corners and fillers have no function, so the copy leaves them out
grep -v -E '^ *(bondpad_70x70|sg13g2_Corner|sg13g2_Filler[0-9]+) [^;]*;$' "$netlist" > "$work/in/net.v"
if [ -d "$hints" ]; then
  cp -r "$hints" "$work/in/hints"
fi

# The pads go in as plain logic, not as Liberty boxes, because eqcheck holds
# constants only at top inputs and a boxed pad would hide scan_en behind it.
cat > "$work/in/pads.v" <<'PADS'
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule
module sg13g2_IOPadOut30mA (input c2p, output pad);
  assign pad = c2p;
endmodule
PADS

# supply pads, for the reference alone, which drops them
cat > "$work/in/supply_pads.v" <<'PADS'
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
PADS

# the synthesis stages that guide the search instantiate the pads too
if [ -d "$work/in/hints" ]; then
  for stage in "$work"/in/hints/*.v; do
    cat "$work/in/pads.v" >> "$stage"
  done
fi

lib_flags=""
lib_list=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# reference from the RTL
gatesyn ref --top mazzano $lib_flags --threads 4 -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$@" "$work/in/pads.v" "$work/in/supply_pads.v" > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log"
  exit 1
}

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/pads.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'mazzano'"
  echo "verilog_design2_top: 'mazzano'"
  echo "liberty_files: [$lib_list]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'smp_clk', 'spi_sclk', 'tck']"
  # several clock ports, so glitches and crossings are left to the crossing check and the bench
  echo "control_rule: off"
  # supply pads have no signal pins
  ignored="'sg13g2_IOPadVdd', 'sg13g2_IOPadVss', 'sg13g2_IOPadIOVdd', 'sg13g2_IOPadIOVss'"
  if [ "$scan" = scan ]; then
    # the chains share the sample and result pads, so shift is off and the result mux shows the function
    echo "constants: {scan_en: 0}"
  fi
  echo "ignored_cells: [$ignored]"
  if [ -d "$work/in/hints" ]; then
    echo "hints: ['in/hints']"
  fi
  echo "threads: 4"
  echo "budget_wall_s: 1200"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || {
  status=$?
  tail -20 run.log
  echo "equivalence: eqcheck exit $status, see $work/run.log"
  exit 1
}
grep -m1 "Verdict" run.log
