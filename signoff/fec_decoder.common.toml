# ------------------------------------------------------------------
# fec_decoder.common.toml
# Macros, scan, crossings and structure of both grades
# ------------------------------------------------------------------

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
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_regs.count_req", "u_config_regs.settings_ack", "u_config_regs.u_counter_bank.count_ack", "u_config_regs.u_settings_copy.settings_req"]
reason = "request and acknowledge levels of the settings and counter handshakes, each through a two-stage synchroniser in the receiving domain (specification, section 8.4)"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_cfg_reset_sync.stage_first"]
reason = "asynchronous register-port reset, synchronised on cfg_clk before it resets its domain (specification, section 8.3)"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage_first", "u_cfg_core_reset_sync.stage_first"]
reason = "asynchronous core reset, synchronised on clk for the core and on cfg_clk as the core-in-reset flag of the register side (specification, sections 8.3 and 8.4)"

[[crossing]]
scheme = "qualified"
from   = ["u_config_regs.settings_hold"]
to     = ["u_config_regs.u_settings_copy.overflow_fail", "u_config_regs.u_settings_copy.pass_limit"]
reason = "CONTROL value, held while the settings acknowledge is high and loaded by the core on the synchronised acknowledge (specification, section 8.4)"

[[crossing]]
scheme = "qualified"
from   = ["u_config_regs.count_select"]
to     = ["u_config_regs.u_counter_bank.count_value"]
reason = "counter number, held while the counter request is high and taken by the core on the synchronised request (specification, section 8.4)"

[[crossing]]
scheme = "qualified"
from   = ["u_config_regs.u_counter_bank.count_value"]
to     = ["u_config_regs.count_capture"]
reason = "counter value, held while the counter acknowledge is high and captured on the synchronised acknowledge (specification, section 8.4)"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "CONTROL stores only PASS_LIMIT (bits 4 to 0) and OVERFLOW_FAIL (bit 8); the other write-data bits are ignored (interface manual, section 4.2)"
