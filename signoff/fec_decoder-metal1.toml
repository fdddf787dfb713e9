# ------------------------------------------------------------------
# fec_decoder-metal1.toml
# Sign-off configuration of the metal1 ECO
# ------------------------------------------------------------------

include  = ["signoff/fec_decoder.limits.toml", "signoff/fec_decoder.common.toml"]
design   = "build/eco/metal1/src/design.json"
patience = 3

[vars]
eco  = "build/eco/metal1"
base = "build/flow/results/asap7/fec_decoder/base"

# The patched copy's synthesis, and the ECO's routed layout
[files]
synth = "$eco/synth/fec_decoder.v"
def   = "$eco/results/6_final.def"
gds   = "$eco/results/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["$eco/src/constraints/fec_decoder_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$eco/src/constraints/fec_decoder_shift.sdc"]

# ------------------------------------------------------------------
# Base layers
# ------------------------------------------------------------------
# Only M4 and below, with their vias up to V3, may change, so that the
# ECO needs the lower metal and via masks alone
[frozen]
start  = "$base/6_final.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "metal-only change on the signed-off base layers"

# ------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The bit's two tie nets, and no neighbour
[[goal]]
figure = "nets_rerouted"
max    = 2

# ------------------------------------------------------------------
# CONTROL latency
# ------------------------------------------------------------------
# The thirteenth bench run, as in the base's configuration
[[extra_bench]]
top       = "fec_decoder_tb"
files     = ["$eco/src/tb/fec_decoder_tb.sv"]
plusargs  = ["+test=control_latency"]
timescale = "1ns/1ps"
