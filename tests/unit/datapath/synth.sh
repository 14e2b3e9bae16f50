#!/bin/sh
# Synthesizes the datapath units alone for a cell count and a slow-corner timing estimate.
# Usage: [ADDERS=abc] synth.sh [unit ...]; results in build/unit/datapath/synth/
# ADDERS=abc leaves adders and multipliers to abc instead of full-adder cells and Booth mapping.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/datapath"
adders=${ADDERS:-cells}
out="$root/build/unit/datapath/synth/$adders"
platform="$FLOW_HOME/platforms/asap7"
mkdir -p "$out"
cd "$out"

for group in AO OA SIMPLE INVBUF; do
    [ -f "$group.lib" ] || zcat "$platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_2"*.lib.gz > "$group.lib"
done
cp "$platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" SEQ.lib
printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > abc.constr

rtl="prach_zc_generator prach_zc_rom prach_correlator prach_ifft prach_ifft_stage prach_twiddle_rom
     prach_complex_multiplier prach_power prach_combiner prach_clock_gate"
files=""
for name in $rtl; do
    files="$files $root/rtl/$name.v"
done
files="$files $here/datapath_synth_top.v"
liberty="-liberty AO.lib -liberty OA.lib -liberty SIMPLE.lib -liberty INVBUF.lib"
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"
if [ "$adders" = cells ]; then
    booth="-booth"
    adder_map="extract_fa
techmap -map $platform/yoSys/cells_adders_L.v"
else
    booth=""
    adder_map=""
fi
status=0

for top in ${*:-datapath_synth_top prach_correlator prach_zc_generator prach_ifft prach_power prach_combiner}; do
    cat > "$top.ys" <<EOT
read_liberty -lib SEQ.lib
read_slang $files --top $top
hierarchy -check -top $top
synth -flatten $booth -run :fine -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
synth -top $top $booth -run fine: -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
check -assert
opt -purge
$adder_map
techmap
opt -fast -purge
techmap -map $platform/yoSys/cells_latch_L.v
splitnets
rename -wire t:\$_*DFF*
dfflibmap -liberty SEQ.lib $dont_use
opt
setundef -zero
abc -script $FLOW_HOME/scripts/abc_speed.script $liberty $dont_use -constr abc.constr -D 1000
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
tee -o $top.stat stat $liberty -liberty SEQ.lib
write_verilog -noattr $top.netlist.v
EOT
    if ! yosys -q -l "$top.yosys.log" "$top.ys" > /dev/null; then
        echo "$top: FAIL (synthesis, see $out/$top.yosys.log)"
        status=1
        continue
    fi

    cat > "$top.sta.tcl" <<EOT
foreach group {AO OA SIMPLE INVBUF SEQ} { read_liberty \$group.lib }
read_verilog $top.netlist.v
link_design $top
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty 30 [get_clocks clk]
set_input_delay 100 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 100 -clock clk [all_outputs]
set_load 3 [all_outputs]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -format full -digits 1
report_wns
report_tns
EOT
    if ! sta -no_init -exit "$top.sta.tcl" > "$top.timing" 2>&1; then
        echo "$top: FAIL (timing, see $out/$top.timing)"
        status=1
        continue
    fi
    cells=$(awk '/ cells$/ {print $1; exit}' "$top.stat")
    logic=$(awk '$3 ~ /_ASAP7_/ && $3 !~ /^(BUF|TIE)/ {count += $1} END {print count + 0}' "$top.stat")
    flops=$(awk '/DFF/ {count += $1} END {print count + 0}' "$top.stat")
    wns=$(awk '/^wns/ {print $3}' "$top.timing")
    echo "$top: cells $cells logic_cells $logic flip-flops $flops wns_ps $wns"
done

exit $status
