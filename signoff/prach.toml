include = "signoff/prach.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/prach/synth/prach.v"
odb = "build/prach/final/prach.odb"
gds = "build/prach/final/prach.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# port drivers and loads
[[timing.port]]
name = "sc_*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "rpt_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# scan ports in func, and every port in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "sc_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.5]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flip-flops for scan flip-flops and stitches the chains after placement"

[power]
workload = "test=workload"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_request", "u_config_sync.config_acknowledge", "u_config_sync.config_wanted",
    "u_config_sync.status_request", "u_config_sync.status_acknowledge"]
reason = "request and acknowledge levels of the configuration and status handshakes, each through a two-stage prach_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.snapshot", "u_config_sync.status_snapshot"]
reason = "held words, sampled only on a take that follows from the synchronized request of the same handshake"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through prach_reset_sync on the clock of each domain"

# report bits that neither report kind uses
[[allow]]
what = "constant_output"
names = ["rpt_data[63]", "rpt_data[62]", "rpt_data[51]", "rpt_data[50]", "rpt_data[49]", "rpt_data[47]", "rpt_data[46]", "rpt_data[39]", "rpt_data[35]", "rpt_data[34]", "rpt_data[33]", "rpt_data[32]", "rpt_data[23]", "rpt_data[22]", "rpt_data[21]", "rpt_data[20]", "rpt_data[19]", "rpt_data[18]", "rpt_data[17]", "rpt_data[16]"]
reason = "bits of the report word outside every field of both report kinds are 0 by the interface definition"

# outline at RTL freeze
[[goal]]
figure = "die_width_um"
max = 469.43

[[goal]]
figure = "die_height_um"
max = 104.50

# planted faults
# rpt_valid must fall with rst_n, before an edge can complete a transfer out of a reporter that is still in reset
[[fault]]
name = "rpt_valid_reset_gate"
patch = "tests/faults/rpt_valid_reset_gate.patch"
fails = "bench"

# sc_ready must fall with rst_n, before an edge can hand a subcarrier to an ingest that is still in reset
[[fault]]
name = "sc_ready_reset_gate"
patch = "tests/faults/sc_ready_reset_gate.patch"
fails = "bench"

# ring_out_valid must fall with ring_rst_n, before the next node can take a beat from a ring node that is still in reset
[[fault]]
name = "ring_out_valid_reset_gate"
patch = "tests/faults/ring_out_valid_reset_gate.patch"
fails = "bench"

# a status request raised without a loaded snapshot lets a snapshot from before a core reset reach the ring after it
[[fault]]
name = "status_request_unloaded"
patch = "tests/faults/status_request_unloaded.patch"
fails = "bench"

# report_start kept through a core reset starts a report of the old sweep after it, and the reset clear is lost
[[fault]]
name = "report_start_kept_in_reset"
patch = "tests/faults/report_start_kept_in_reset.patch"
fails = "bench"

# a request level taken into clk by one flip-flop can go metastable in the handshake logic
[[fault]]
name = "config_request_single_stage"
patch = "tests/faults/config_request_single_stage.patch"
build = 'BUILD_DIR=build/prach RTL_FILES="$(ls rtl/*.v)" IFFT_LANES=2 yosys -q -l build/prach/logs/synth.log -c flow/synth.tcl && BUILD_DIR=build/prach openroad -no_init -no_splash -threads 1 -exit tests/faults/config_request_single_stage.tcl'
fails = "crossings:synchroniser/u_config_sync.config_request"

# a profile sum that wraps turns the strongest peak into a weak one
# the sign-off bench cannot reach the saturation, because a beam interval adds at most 30 terms of at most 2^27,
# which stay below 2^32. the datapath unit bench covers it by preloading profile bank 1 near 0xffffffff.
[[fault]]
name = "combiner_saturation"
patch = "tests/faults/combiner_saturation.patch"
command = "$PYTHON_EXE tests/unit/datapath/run.py datapath"
says = "profile bank 1 word"

# a memory turned away from its channel must be refused by the own floorplan check
# make -o keeps the stage stamps from rebuilding the placed database in the copy.
[[fault]]
name = "flipped_memory"
needs = ["build/prach/4_global_place.odb"]
build = "FAULT_IN=build/prach/4_global_place.odb FAULT_OUT=build/prach/faults/flipped_macro.def openroad -no_init -no_splash -threads 1 -exit tests/faults/flipped_memory.tcl"
command = "make --no-print-directory -o build/prach/4_global_place.odb check-floorplan FLOORPLAN_CHECK_DB=build/prach/4_global_place.odb THREADS=1"
says = "FAIL: orientation"

# hand-off views
[[rebuilt]]
committed = "views/prach.lef"
built = "build/prach/views/prach.lef"

[[rebuilt]]
committed = "views/prach_SS.lib"
built = "build/prach/views/prach_SS.lib"

[[rebuilt]]
committed = "views/prach_TT.lib"
built = "build/prach/views/prach_TT.lib"

[[rebuilt]]
committed = "views/prach_FF.lib"
built = "build/prach/views/prach_FF.lib"

[[rebuilt]]
committed = "views/prach_SS_early.lib"
built = "build/prach/views/prach_SS_early.lib"

[[rebuilt]]
committed = "views/prach_FF_early.lib"
built = "build/prach/views/prach_FF_early.lib"

[[rebuilt]]
committed = "views/prach_func.sdc"
built = "build/prach/views/prach_func.sdc"

[[rebuilt]]
committed = "views/prach_shift.sdc"
built = "build/prach/views/prach_shift.sdc"
