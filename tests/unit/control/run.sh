#!/bin/sh
# Builds and runs the control unit benches. Usage: run.sh [bench ...]
# Each bench NAME has NAME_tb.sv, a list of RTL files NAME.files and
# optionally a generator NAME_case.py that writes its inputs. With
# SIMULATOR=icarus the benches run four-state, which takes minutes.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/control"
out="$root/build/unit/control"
mkdir -p "$out"

benches=${*:-"ring_node config_sync ingest selector reporter control"}
status=0

for bench in $benches; do
    top="${bench}_tb"
    work="$out/$bench"
    rm -rf "$work"
    mkdir -p "$work"
    files="$here/$top.sv"
    if [ ! -f "$here/$bench.files" ]; then
        echo "$bench: FAIL (no file list $bench.files)"
        status=1
        continue
    fi
    for pattern in $(cat "$here/$bench.files"); do
        for file in "$root"/$pattern; do
            files="$files $file"
        done
    done
    if [ -f "$here/${bench}_case.py" ] && ! python3 "$here/${bench}_case.py" "$work" > "$work/case.log" 2>&1; then
        echo "$bench: FAIL (case generator, see $work/case.log)"
        status=1
        continue
    fi
    models="$root/tb/models/asap7_cells.v $root/tb/models/fakeram_256x128.v $root/tb/models/fakeram7_256x256.v $root/tb/models/fakeram7_64x28.v"
    if [ "${SIMULATOR:-verilator}" = icarus ]; then
        iverilog -g2012 -s "$top" -o "$work/sim.vvp" $files $models > "$work/build.log" 2>&1 \
            && printf '#!/bin/sh\nexec vvp -n sim.vvp\n' > "$work/sim" && chmod +x "$work/sim"
    else
        verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
            --top-module "$top" -Mdir "$work" -o sim $files $models > "$work/build.log" 2>&1
    fi
    if [ $? -ne 0 ]; then
        echo "$bench: FAIL (build, see $work/build.log)"
        status=1
        continue
    fi
    if (cd "$work" && timeout ${TIME_LIMIT:-60} ./sim > run.log 2>&1) && [ "$(grep -v -e "^- " -e "finish called" "$work/run.log" | tail -n 1)" = "PASS" ]; then
        echo "$bench: PASS"
    else
        echo "$bench: FAIL (see $work/run.log)"
        tail -n 5 "$work/run.log"
        status=1
    fi
done

exit $status
