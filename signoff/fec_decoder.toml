# ------------------------------------------------------------------
# fec_decoder.toml
# Sign-off configuration of the read-path FEC decoder
# ------------------------------------------------------------------

include = "signoff/fec_decoder.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/fec_decoder.v"
def   = "build/flow/results/asap7/fec_decoder/base/6_final.def"
gds   = "build/flow/results/asap7/fec_decoder/base/6_final.gds"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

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
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
