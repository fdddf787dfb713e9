# ------------------------------------------------------------------
# fec_decoder-compact.toml
# Sign-off configuration of the compact derivative
# ------------------------------------------------------------------

include  = ["signoff/fec_decoder.limits.toml", "signoff/fec_decoder.common.toml"]
design   = "design.json"
patience = 3

# The derivative lays out the 1.0 GHz build's synthesized netlist
[vars]
layout = "build/flow_compact"

[files]
synth = "build/flow/synth/fec_decoder.v"
def   = "$layout/results/asap7/fec_decoder/base/6_final.def"
gds   = "$layout/results/asap7/fec_decoder/base/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fec_decoder_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fec_decoder_shift.sdc"]

# ------------------------------------------------------------------
# CONTROL latency
# ------------------------------------------------------------------
# The thirteenth bench run, as in the 1.0 GHz configuration
[[extra_bench]]
top       = "fec_decoder_tb"
files     = ["tb/fec_decoder_tb.sv"]
plusargs  = ["+test=control_latency"]
timescale = "1ns/1ps"

# ------------------------------------------------------------------
# Outline of the derivative
# ------------------------------------------------------------------
# 1.2 times as wide as tall at 55% starting utilization of the release
# 1.2 netlist: 191.808 x 159.840 um. The locked goal of the specified
# outline holds as well.
[[goal]]
figure = "die_area_um2"
max    = 30659.0
