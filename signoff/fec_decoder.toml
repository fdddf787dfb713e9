# ------------------------------------------------------------------
# fec_decoder.toml
# Sign-off configuration of the read-path FEC decoder
# ------------------------------------------------------------------

include  = ["signoff/fec_decoder.limits.toml", "signoff/fec_decoder.common.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/flow/synth/fec_decoder.v"
def   = "build/flow/results/asap7/fec_decoder/base/6_final.def"
gds   = "build/flow/results/asap7/fec_decoder/base/6_final.gds"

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
# Sign-off takes at most twelve bench runs from design.json, so the
# thirteenth runs here, as it does at the grade's clock
[[extra_bench]]
top       = "fec_decoder_tb"
files     = ["tb/fec_decoder_tb.sv"]
plusargs  = ["+test=control_latency"]
timescale = "1ns/1ps"
