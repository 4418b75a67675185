include = "signoff/chambal_iecc.limits.toml"
design = "design.json"
# The func audit session at SS takes about two hours at this size (about 2 s
# for each of 1,567 ports, twice), twice the default time-out.
patience = 3

[files]
synth = "build/flow/1_synth/synth.v"
def = "build/flow/final/final.def"
gds = "build/flow/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["models/fakeram7_64x21.v"]

[sim]
models = ["models/ICGx1_ASAP7_75t_R.v"]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the test mode is held high in shift and read by no cell, because the clock gates take their test enable from scan_en"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"


# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
reason = "asynchronous resets, each released through the two-flop reset synchronizer of its own domain; rst_n also clears the units' reset copies, which load the core synchronizer's output"

[[crossing]]
scheme = "synchroniser"
from = ["u_safety.request", "u_safety.core_ack", "u_safety.clear_request", "u_safety.u_clear_sync.q", "core_reset_safety"]
reason = "the APB request and acknowledge of the four-phase handshake, the APB reset's log clear request and its acknowledge, and the core reset state seen in the APB domain pass two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_safety.request_addr", "u_safety.request_write", "u_safety.request_wdata", "u_safety.request_parity_error", "u_safety.core_rdata", "u_safety.core_error"]
reason = "held for the whole handshake and read only after the synchronized request or acknowledge"

# EXTRA BENCH
[[extra_bench]]
top = "chambal_iecc_extra_tb"
files = ["tb/iecc_ref_pkg.sv", "tb/iecc_sched_model.sv", "tests/bench/chambal_iecc_extra_tb.sv"]
plusargs = ["+test=context_pressure", "+test=late_snapshot", "+test=mwq_full", "+test=reset_mid", "+test=flush",
            "+test=flush_fill", "+test=flush_grant", "+test=flush_reads", "+test=apb_reset", "+test=log_fields",
            "+test=flush_drain", "+test=refetch_update", "+test=power_up_late_clock",
            "+test=reset_clock_stopped", "+test=clear_clock_stopped", "+test=request_first"]

# RELEASE 1.1 TARGETS
# Less cell area than release 1.0 (28,174 um2 on run 20) by 8%, with no bench
# figure worse than that run's.
[[goal]]
figure = "cell_area_um2"
max = 25900

[[goal]]
figure = "bench_read_gbytes_per_s"
min = 35.204

[[goal]]
figure = "bench_write_gbytes_per_s"
min = 35.204

[[goal]]
figure = "bench_partial_cycles_per_line"
max = 3.875

[[goal]]
figure = "bench_read_latency_cycles"
max = 6

[[goal]]
figure = "bench_lockstep_report_cycles"
max = 4

[[goal]]
figure = "bench_read_stream_gbytes_per_s"
min = 27.478

[[goal]]
figure = "bench_write_stream_gbytes_per_s"
min = 27.577

[[goal]]
figure = "bench_cold_partial_cycles_per_line"
max = 4.361
