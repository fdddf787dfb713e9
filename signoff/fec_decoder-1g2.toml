# ------------------------------------------------------------------
# fec_decoder-1g2.toml
# Sign-off configuration of the 1.2 GHz grade
# ------------------------------------------------------------------

include  = ["signoff/fec_decoder.limits.toml", "signoff/fec_decoder.common.toml"]
design   = "design.json"
patience = 3

# The grade's own layout. The first run of the grade timed the 1.0 GHz
# layout by giving -D layout=build/flow -D stage=6_final.
[vars]
layout = "build/flow_1g2"
stage  = "7_eco"

# The grade's layout ends with an ECO round on the routed database
[files]
synth = "$layout/synth/fec_decoder.v"
def   = "$layout/results/asap7/fec_decoder/base/$stage.def"
gds   = "$layout/results/asap7/fec_decoder/base/$stage.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fec_decoder_func_1g2.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fec_decoder_shift.sdc"]

# ------------------------------------------------------------------
# Workload at the grade's clock
# ------------------------------------------------------------------
# The bench runs of design.json apply the 1.0 ns period. The grade's
# power comes from the sustained workload at 0.8333 ns, and the same run
# joins the coverage and mutant checks. The bench takes the first
# period argument that it is given.
[[extra_bench]]
top       = "fec_decoder_tb"
files     = ["tb/fec_decoder_tb.sv"]
plusargs  = ["+test=workload +period_ns=0.8333"]
timescale = "1ns/1ps"

# The CONTROL latency of the interface manual at the grade's clock
[[extra_bench]]
top       = "fec_decoder_tb"
files     = ["tb/fec_decoder_tb.sv"]
plusargs  = ["+test=control_latency +period_ns=0.8333"]
timescale = "1ns/1ps"

[power]
workload = "test=workload +period_ns=0.8333"

# ------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------
[[goal]]
figure = "period_ns"
max    = 0.8333
