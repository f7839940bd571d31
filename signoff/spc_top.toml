# ============================================================================
# spc_top.toml
# Sign-off configuration of the top level
# ============================================================================

include  = "signoff/spc_top.limits.toml"
design   = "designs/spc_top.json"
patience = 3

# The partition's committed views, which the top is built against; the
# partition's own sign-off checks that its rebuild gives the same files
[vars]
parser_views = "views"

[files]
synth = "build/spc_top/1_synth.v"
odb   = "build/spc_top/final.odb"
gds   = "build/spc_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/spc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spc_top.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/spc_top.capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/spc_top.bist.sdc"]

[[mode]]
name = "tap"
sdc  = ["constraints/spc_top.tap.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The partition is hardened once and placed four times
[[macro]]
name = "spc_parser"
lef  = "$parser_views/spc_parser.lef"
gds  = "build/spc_parser/final.gds"
lib  = { slow = "$parser_views/spc_parser_ss.lib", typical = "$parser_views/spc_parser_tt.lib", fast = "$parser_views/spc_parser_ff.lib" }

# The kit's models OR each write into the old word, or are empty stubs, so
# plain-overwrite models stand in for all three
[[macro]]
name  = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Reset pins in normal operation, where test mode is held off
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset pin enters the two-stage synchronizer of its own clock, u_clk_reset_sync and u_reg_reset_sync"

# Reset pins where test mode can be on
[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift", "capture", "bist", "tap"]
reason = "test mode bypasses the reset synchronizers so that the tester drives the resets directly; in bist and tap the SCAN instruction can raise test mode, so the bypass is live there too"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
modes  = ["shift", "capture", "bist", "tap"]
reason = "asynchronous TAP reset as IEEE 1149.1 requires, so that it works with tck stopped; it is released with tms high, which keeps the controller in Test-Logic-Reset whichever tck edge comes first, and it drops the TAP's requests at once (func holds it low)"

# Register relay: four-phase level handshake with held address and data
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_relay.request_level", "u_reg_relay.acknowledge_level"]
reason = "request and acknowledge levels of the four-phase handshake, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_relay.hold_we", "u_reg_relay.hold_addr", "u_reg_relay.hold_wdata"]
reason = "held while the request level is high, and taken on clk only in the cycle in which the synchronized request starts a service"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_relay.read_data"]
reason = "held from the last service step until the request falls, and taken on reg_clk only once the synchronized acknowledge is seen"

# BIST request and status between tck and clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.run_held"]
reason = "BIST request level, BIST_RUN decoded into a tck register and gated by trst_n, into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist_seq.u_bank_mbist.done", "u_bist_seq.u_bank_mbist.fail", "u_bist_seq.u_queue_mbist.done", "u_bist_seq.u_queue_mbist.fail", "u_parser*.bist_done", "u_parser*.bist_fail"]
reason = "BIST done and fail flags, each into its own two-stage synchronizer; they change only at the start and end of a run"

[[crossing]]
scheme = "static"
from   = ["u_tap.scan_held"]
modes  = ["bist", "tap"]
reason = "test mode from the SCAN instruction changes only on the tck edge that leaves Update-IR, or with trst_n or Test-Logic-Reset, and may change only while the logic is idle (Integration Notes, section 8.2); it selects the reset bypass and deselects the BIST multiplexers. make tap-static asserts both rules on the bench TAP tests of the RTL, and the reset_tap test breaks the idle rule (an open item, tap_static)"

# Chain inputs into the partitions outside shift
[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func", "capture", "bist", "tap"]
reason = "the chain inputs carry data only in shift; elsewhere scan_en is low and the tester holds them, so the partitions' scan inputs see a constant"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted on the placed database, and the RTL ties the top's scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 and DHLx1 lockup latches where a chain passes between clock domains or trees"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
# Flip-chip bumps at a 50 um pitch for each rail, each a 16 um pad on an
# M9 strap; 'make bump-sources' writes the feed points from the top's grid
# ---- bump sources: generated by flow/bump_sources.tcl, do not edit ----
sources.VDD = [["M9", 11.360, 3.040], ["M9", 11.360, 5.040], ["M9", 11.360, 7.040], ["M9", 11.360, 9.040], ["M9", 11.360, 11.040], ["M9", 11.360, 13.040], ["M9", 11.360, 15.040], ["M9", 11.360, 49.040], ["M9", 11.360, 51.040], ["M9", 11.360, 53.040], ["M9", 11.360, 55.040], ["M9", 11.360, 57.040], ["M9", 11.360, 59.040], ["M9", 11.360, 61.040], ["M9", 11.360, 63.040], ["M9", 11.360, 65.040], ["M9", 11.360, 99.040], ["M9", 11.360, 101.040], ["M9", 11.360, 103.040], ["M9", 11.360, 105.040], ["M9", 11.360, 107.040], ["M9", 11.360, 109.040], ["M9", 11.360, 111.040], ["M9", 11.360, 113.040], ["M9", 11.360, 115.040], ["M9", 11.360, 149.040], ["M9", 11.360, 151.040], ["M9", 11.360, 153.040], ["M9", 11.360, 155.040], ["M9", 11.360, 157.040], ["M9", 11.360, 159.040], ["M9", 11.360, 161.040], ["M9", 11.360, 163.040], ["M9", 11.360, 165.040], ["M9", 11.360, 199.040], ["M9", 11.360, 201.040], ["M9", 11.360, 203.040], ["M9", 11.360, 205.040], ["M9", 11.360, 207.040], ["M9", 11.360, 209.040], ["M9", 11.360, 211.040], ["M9", 11.360, 213.040], ["M9", 11.360, 215.040], ["M9", 11.360, 249.040], ["M9", 11.360, 251.040], ["M9", 11.360, 253.040], ["M9", 11.360, 255.040], ["M9", 11.360, 257.040], ["M9", 11.360, 259.040], ["M9", 11.360, 261.040], ["M9", 11.360, 263.040], ["M9", 11.360, 265.040], ["M9", 11.360, 299.040], ["M9", 11.360, 301.040], ["M9", 11.360, 303.040], ["M9", 11.360, 305.040], ["M9", 11.360, 307.040], ["M9", 11.360, 309.040], ["M9", 11.360, 311.040], ["M9", 11.360, 313.040], ["M9", 11.360, 315.040], ["M9", 11.360, 349.040], ["M9", 11.360, 351.040], ["M9", 11.360, 353.040], ["M9", 11.360, 355.040], ["M9", 11.360, 357.040], ["M9", 11.360, 359.040], ["M9", 11.360, 361.040], ["M9", 11.360, 363.040], ["M9", 11.360, 365.040], ["M9", 11.360, 399.040], ["M9", 11.360, 401.040], ["M9", 11.360, 403.040], ["M9", 11.360, 405.040], ["M9", 11.360, 407.040], ["M9", 11.360, 409.040], ["M9", 11.360, 411.040], ["M9", 11.360, 413.040], ["M9", 11.360, 415.040], ["M9", 11.360, 449.040], ["M9", 11.360, 451.040], ["M9", 11.360, 453.040], ["M9", 11.360, 455.040], ["M9", 11.360, 457.040], ["M9", 11.360, 459.040], ["M9", 11.360, 461.040], ["M9", 11.360, 463.040], ["M9", 11.360, 465.040], ["M9", 11.360, 499.040], ["M9", 11.360, 501.040], ["M9", 11.360, 503.040], ["M9", 11.360, 505.040], ["M9", 11.360, 507.040], ["M9", 11.360, 509.040], ["M9", 11.360, 511.040], ["M9", 61.360, 3.040], ["M9", 61.360, 5.040], ["M9", 61.360, 7.040], ["M9", 61.360, 9.040], ["M9", 61.360, 11.040], ["M9", 61.360, 13.040], ["M9", 61.360, 15.040], ["M9", 61.360, 49.040], ["M9", 61.360, 51.040], ["M9", 61.360, 53.040], ["M9", 61.360, 55.040], ["M9", 61.360, 57.040], ["M9", 61.360, 59.040], ["M9", 61.360, 61.040], ["M9", 61.360, 63.040], ["M9", 61.360, 65.040], ["M9", 61.360, 99.040], ["M9", 61.360, 101.040], ["M9", 61.360, 103.040], ["M9", 61.360, 105.040], ["M9", 61.360, 107.040], ["M9", 61.360, 109.040], ["M9", 61.360, 111.040], ["M9", 61.360, 113.040], ["M9", 61.360, 115.040], ["M9", 61.360, 149.040], ["M9", 61.360, 151.040], ["M9", 61.360, 153.040], ["M9", 61.360, 155.040], ["M9", 61.360, 157.040], ["M9", 61.360, 159.040], ["M9", 61.360, 161.040], ["M9", 61.360, 163.040], ["M9", 61.360, 165.040], ["M9", 61.360, 199.040], ["M9", 61.360, 201.040], ["M9", 61.360, 203.040], ["M9", 61.360, 205.040], ["M9", 61.360, 207.040], ["M9", 61.360, 209.040], ["M9", 61.360, 211.040], ["M9", 61.360, 213.040], ["M9", 61.360, 215.040], ["M9", 61.360, 249.040], ["M9", 61.360, 251.040], ["M9", 61.360, 253.040], ["M9", 61.360, 255.040], ["M9", 61.360, 257.040], ["M9", 61.360, 259.040], ["M9", 61.360, 261.040], ["M9", 61.360, 263.040], ["M9", 61.360, 265.040], ["M9", 61.360, 299.040], ["M9", 61.360, 301.040], ["M9", 61.360, 303.040], ["M9", 61.360, 305.040], ["M9", 61.360, 307.040], ["M9", 61.360, 309.040], ["M9", 61.360, 311.040], ["M9", 61.360, 313.040], ["M9", 61.360, 315.040], ["M9", 61.360, 349.040], ["M9", 61.360, 351.040], ["M9", 61.360, 353.040], ["M9", 61.360, 355.040], ["M9", 61.360, 357.040], ["M9", 61.360, 359.040], ["M9", 61.360, 361.040], ["M9", 61.360, 363.040], ["M9", 61.360, 365.040], ["M9", 61.360, 399.040], ["M9", 61.360, 401.040], ["M9", 61.360, 403.040], ["M9", 61.360, 405.040], ["M9", 61.360, 407.040], ["M9", 61.360, 409.040], ["M9", 61.360, 411.040], ["M9", 61.360, 413.040], ["M9", 61.360, 415.040], ["M9", 61.360, 449.040], ["M9", 61.360, 451.040], ["M9", 61.360, 453.040], ["M9", 61.360, 455.040], ["M9", 61.360, 457.040], ["M9", 61.360, 459.040], ["M9", 61.360, 461.040], ["M9", 61.360, 463.040], ["M9", 61.360, 465.040], ["M9", 61.360, 499.040], ["M9", 61.360, 501.040], ["M9", 61.360, 503.040], ["M9", 61.360, 505.040], ["M9", 61.360, 507.040], ["M9", 61.360, 509.040], ["M9", 61.360, 511.040], ["M9", 111.360, 3.040], ["M9", 111.360, 5.040], ["M9", 111.360, 7.040], ["M9", 111.360, 9.040], ["M9", 111.360, 11.040], ["M9", 111.360, 13.040], ["M9", 111.360, 15.040], ["M9", 111.360, 49.040], ["M9", 111.360, 51.040], ["M9", 111.360, 53.040], ["M9", 111.360, 55.040], ["M9", 111.360, 57.040], ["M9", 111.360, 59.040], ["M9", 111.360, 61.040], ["M9", 111.360, 63.040], ["M9", 111.360, 65.040], ["M9", 111.360, 99.040], ["M9", 111.360, 101.040], ["M9", 111.360, 103.040], ["M9", 111.360, 105.040], ["M9", 111.360, 107.040], ["M9", 111.360, 109.040], ["M9", 111.360, 111.040], ["M9", 111.360, 113.040], ["M9", 111.360, 115.040], ["M9", 111.360, 149.040], ["M9", 111.360, 151.040], ["M9", 111.360, 153.040], ["M9", 111.360, 155.040], ["M9", 111.360, 157.040], ["M9", 111.360, 159.040], ["M9", 111.360, 161.040], ["M9", 111.360, 163.040], ["M9", 111.360, 165.040], ["M9", 111.360, 199.040], ["M9", 111.360, 201.040], ["M9", 111.360, 203.040], ["M9", 111.360, 205.040], ["M9", 111.360, 207.040], ["M9", 111.360, 209.040], ["M9", 111.360, 211.040], ["M9", 111.360, 213.040], ["M9", 111.360, 215.040], ["M9", 111.360, 249.040], ["M9", 111.360, 251.040], ["M9", 111.360, 253.040], ["M9", 111.360, 255.040], ["M9", 111.360, 257.040], ["M9", 111.360, 259.040], ["M9", 111.360, 261.040], ["M9", 111.360, 263.040], ["M9", 111.360, 265.040], ["M9", 111.360, 299.040], ["M9", 111.360, 301.040], ["M9", 111.360, 303.040], ["M9", 111.360, 305.040], ["M9", 111.360, 307.040], ["M9", 111.360, 309.040], ["M9", 111.360, 311.040], ["M9", 111.360, 313.040], ["M9", 111.360, 315.040], ["M9", 111.360, 349.040], ["M9", 111.360, 351.040], ["M9", 111.360, 353.040], ["M9", 111.360, 355.040], ["M9", 111.360, 357.040], ["M9", 111.360, 359.040], ["M9", 111.360, 361.040], ["M9", 111.360, 363.040], ["M9", 111.360, 365.040], ["M9", 111.360, 399.040], ["M9", 111.360, 401.040], ["M9", 111.360, 403.040], ["M9", 111.360, 405.040], ["M9", 111.360, 407.040], ["M9", 111.360, 409.040], ["M9", 111.360, 411.040], ["M9", 111.360, 413.040], ["M9", 111.360, 415.040], ["M9", 111.360, 449.040], ["M9", 111.360, 451.040], ["M9", 111.360, 453.040], ["M9", 111.360, 455.040], ["M9", 111.360, 457.040], ["M9", 111.360, 459.040], ["M9", 111.360, 461.040], ["M9", 111.360, 463.040], ["M9", 111.360, 465.040], ["M9", 111.360, 499.040], ["M9", 111.360, 501.040], ["M9", 111.360, 503.040], ["M9", 111.360, 505.040], ["M9", 111.360, 507.040], ["M9", 111.360, 509.040], ["M9", 111.360, 511.040], ["M9", 161.360, 3.040], ["M9", 161.360, 5.040], ["M9", 161.360, 7.040], ["M9", 161.360, 9.040], ["M9", 161.360, 11.040], ["M9", 161.360, 13.040], ["M9", 161.360, 15.040], ["M9", 161.360, 49.040], ["M9", 161.360, 51.040], ["M9", 161.360, 53.040], ["M9", 161.360, 55.040], ["M9", 161.360, 57.040], ["M9", 161.360, 59.040], ["M9", 161.360, 61.040], ["M9", 161.360, 63.040], ["M9", 161.360, 65.040], ["M9", 161.360, 99.040], ["M9", 161.360, 101.040], ["M9", 161.360, 103.040], ["M9", 161.360, 105.040], ["M9", 161.360, 107.040], ["M9", 161.360, 109.040], ["M9", 161.360, 111.040], ["M9", 161.360, 113.040], ["M9", 161.360, 115.040], ["M9", 161.360, 149.040], ["M9", 161.360, 151.040], ["M9", 161.360, 153.040], ["M9", 161.360, 155.040], ["M9", 161.360, 157.040], ["M9", 161.360, 159.040], ["M9", 161.360, 161.040], ["M9", 161.360, 163.040], ["M9", 161.360, 165.040], ["M9", 161.360, 199.040], ["M9", 161.360, 201.040], ["M9", 161.360, 203.040], ["M9", 161.360, 205.040], ["M9", 161.360, 207.040], ["M9", 161.360, 209.040], ["M9", 161.360, 211.040], ["M9", 161.360, 213.040], ["M9", 161.360, 215.040], ["M9", 161.360, 249.040], ["M9", 161.360, 251.040], ["M9", 161.360, 253.040], ["M9", 161.360, 255.040], ["M9", 161.360, 257.040], ["M9", 161.360, 259.040], ["M9", 161.360, 261.040], ["M9", 161.360, 263.040], ["M9", 161.360, 265.040], ["M9", 161.360, 299.040], ["M9", 161.360, 301.040], ["M9", 161.360, 303.040], ["M9", 161.360, 305.040], ["M9", 161.360, 307.040], ["M9", 161.360, 309.040], ["M9", 161.360, 311.040], ["M9", 161.360, 313.040], ["M9", 161.360, 315.040], ["M9", 161.360, 349.040], ["M9", 161.360, 351.040], ["M9", 161.360, 353.040], ["M9", 161.360, 355.040], ["M9", 161.360, 357.040], ["M9", 161.360, 359.040], ["M9", 161.360, 361.040], ["M9", 161.360, 363.040], ["M9", 161.360, 365.040], ["M9", 161.360, 399.040], ["M9", 161.360, 401.040], ["M9", 161.360, 403.040], ["M9", 161.360, 405.040], ["M9", 161.360, 407.040], ["M9", 161.360, 409.040], ["M9", 161.360, 411.040], ["M9", 161.360, 413.040], ["M9", 161.360, 415.040], ["M9", 161.360, 449.040], ["M9", 161.360, 451.040], ["M9", 161.360, 453.040], ["M9", 161.360, 455.040], ["M9", 161.360, 457.040], ["M9", 161.360, 459.040], ["M9", 161.360, 461.040], ["M9", 161.360, 463.040], ["M9", 161.360, 465.040], ["M9", 161.360, 499.040], ["M9", 161.360, 501.040], ["M9", 161.360, 503.040], ["M9", 161.360, 505.040], ["M9", 161.360, 507.040], ["M9", 161.360, 509.040], ["M9", 161.360, 511.040], ["M9", 211.360, 3.040], ["M9", 211.360, 5.040], ["M9", 211.360, 7.040], ["M9", 211.360, 9.040], ["M9", 211.360, 11.040], ["M9", 211.360, 13.040], ["M9", 211.360, 15.040], ["M9", 211.360, 49.040], ["M9", 211.360, 51.040], ["M9", 211.360, 53.040], ["M9", 211.360, 55.040], ["M9", 211.360, 57.040], ["M9", 211.360, 59.040], ["M9", 211.360, 61.040], ["M9", 211.360, 63.040], ["M9", 211.360, 65.040], ["M9", 211.360, 99.040], ["M9", 211.360, 101.040], ["M9", 211.360, 103.040], ["M9", 211.360, 105.040], ["M9", 211.360, 107.040], ["M9", 211.360, 109.040], ["M9", 211.360, 111.040], ["M9", 211.360, 113.040], ["M9", 211.360, 115.040], ["M9", 211.360, 149.040], ["M9", 211.360, 151.040], ["M9", 211.360, 153.040], ["M9", 211.360, 155.040], ["M9", 211.360, 157.040], ["M9", 211.360, 159.040], ["M9", 211.360, 161.040], ["M9", 211.360, 163.040], ["M9", 211.360, 165.040], ["M9", 211.360, 199.040], ["M9", 211.360, 201.040], ["M9", 211.360, 203.040], ["M9", 211.360, 205.040], ["M9", 211.360, 207.040], ["M9", 211.360, 209.040], ["M9", 211.360, 211.040], ["M9", 211.360, 213.040], ["M9", 211.360, 215.040], ["M9", 211.360, 249.040], ["M9", 211.360, 251.040], ["M9", 211.360, 253.040], ["M9", 211.360, 255.040], ["M9", 211.360, 257.040], ["M9", 211.360, 259.040], ["M9", 211.360, 261.040], ["M9", 211.360, 263.040], ["M9", 211.360, 265.040], ["M9", 211.360, 299.040], ["M9", 211.360, 301.040], ["M9", 211.360, 303.040], ["M9", 211.360, 305.040], ["M9", 211.360, 307.040], ["M9", 211.360, 309.040], ["M9", 211.360, 311.040], ["M9", 211.360, 313.040], ["M9", 211.360, 315.040], ["M9", 211.360, 349.040], ["M9", 211.360, 351.040], ["M9", 211.360, 353.040], ["M9", 211.360, 355.040], ["M9", 211.360, 357.040], ["M9", 211.360, 359.040], ["M9", 211.360, 361.040], ["M9", 211.360, 363.040], ["M9", 211.360, 365.040], ["M9", 211.360, 399.040], ["M9", 211.360, 401.040], ["M9", 211.360, 403.040], ["M9", 211.360, 405.040], ["M9", 211.360, 407.040], ["M9", 211.360, 409.040], ["M9", 211.360, 411.040], ["M9", 211.360, 413.040], ["M9", 211.360, 415.040], ["M9", 211.360, 449.040], ["M9", 211.360, 451.040], ["M9", 211.360, 453.040], ["M9", 211.360, 455.040], ["M9", 211.360, 457.040], ["M9", 211.360, 459.040], ["M9", 211.360, 461.040], ["M9", 211.360, 463.040], ["M9", 211.360, 465.040], ["M9", 211.360, 499.040], ["M9", 211.360, 501.040], ["M9", 211.360, 503.040], ["M9", 211.360, 505.040], ["M9", 211.360, 507.040], ["M9", 211.360, 509.040], ["M9", 211.360, 511.040]]
sources.VSS = [["M9", 33.160, 24.040], ["M9", 33.160, 26.040], ["M9", 33.160, 28.040], ["M9", 33.160, 30.040], ["M9", 33.160, 32.040], ["M9", 33.160, 34.040], ["M9", 33.160, 36.040], ["M9", 33.160, 38.040], ["M9", 33.160, 40.040], ["M9", 33.160, 74.040], ["M9", 33.160, 76.040], ["M9", 33.160, 78.040], ["M9", 33.160, 80.040], ["M9", 33.160, 82.040], ["M9", 33.160, 84.040], ["M9", 33.160, 86.040], ["M9", 33.160, 88.040], ["M9", 33.160, 90.040], ["M9", 33.160, 124.040], ["M9", 33.160, 126.040], ["M9", 33.160, 128.040], ["M9", 33.160, 130.040], ["M9", 33.160, 132.040], ["M9", 33.160, 134.040], ["M9", 33.160, 136.040], ["M9", 33.160, 138.040], ["M9", 33.160, 140.040], ["M9", 33.160, 174.040], ["M9", 33.160, 176.040], ["M9", 33.160, 178.040], ["M9", 33.160, 180.040], ["M9", 33.160, 182.040], ["M9", 33.160, 184.040], ["M9", 33.160, 186.040], ["M9", 33.160, 188.040], ["M9", 33.160, 190.040], ["M9", 33.160, 224.040], ["M9", 33.160, 226.040], ["M9", 33.160, 228.040], ["M9", 33.160, 230.040], ["M9", 33.160, 232.040], ["M9", 33.160, 234.040], ["M9", 33.160, 236.040], ["M9", 33.160, 238.040], ["M9", 33.160, 240.040], ["M9", 33.160, 274.040], ["M9", 33.160, 276.040], ["M9", 33.160, 278.040], ["M9", 33.160, 280.040], ["M9", 33.160, 282.040], ["M9", 33.160, 284.040], ["M9", 33.160, 286.040], ["M9", 33.160, 288.040], ["M9", 33.160, 290.040], ["M9", 33.160, 324.040], ["M9", 33.160, 326.040], ["M9", 33.160, 328.040], ["M9", 33.160, 330.040], ["M9", 33.160, 332.040], ["M9", 33.160, 334.040], ["M9", 33.160, 336.040], ["M9", 33.160, 338.040], ["M9", 33.160, 340.040], ["M9", 33.160, 374.040], ["M9", 33.160, 376.040], ["M9", 33.160, 378.040], ["M9", 33.160, 380.040], ["M9", 33.160, 382.040], ["M9", 33.160, 384.040], ["M9", 33.160, 386.040], ["M9", 33.160, 388.040], ["M9", 33.160, 390.040], ["M9", 33.160, 424.040], ["M9", 33.160, 426.040], ["M9", 33.160, 428.040], ["M9", 33.160, 430.040], ["M9", 33.160, 432.040], ["M9", 33.160, 434.040], ["M9", 33.160, 436.040], ["M9", 33.160, 438.040], ["M9", 33.160, 440.040], ["M9", 33.160, 474.040], ["M9", 33.160, 476.040], ["M9", 33.160, 478.040], ["M9", 33.160, 480.040], ["M9", 33.160, 482.040], ["M9", 33.160, 484.040], ["M9", 33.160, 486.040], ["M9", 33.160, 488.040], ["M9", 33.160, 490.040], ["M9", 83.160, 24.040], ["M9", 83.160, 26.040], ["M9", 83.160, 28.040], ["M9", 83.160, 30.040], ["M9", 83.160, 32.040], ["M9", 83.160, 34.040], ["M9", 83.160, 36.040], ["M9", 83.160, 38.040], ["M9", 83.160, 40.040], ["M9", 83.160, 74.040], ["M9", 83.160, 76.040], ["M9", 83.160, 78.040], ["M9", 83.160, 80.040], ["M9", 83.160, 82.040], ["M9", 83.160, 84.040], ["M9", 83.160, 86.040], ["M9", 83.160, 88.040], ["M9", 83.160, 90.040], ["M9", 83.160, 124.040], ["M9", 83.160, 126.040], ["M9", 83.160, 128.040], ["M9", 83.160, 130.040], ["M9", 83.160, 132.040], ["M9", 83.160, 134.040], ["M9", 83.160, 136.040], ["M9", 83.160, 138.040], ["M9", 83.160, 140.040], ["M9", 83.160, 174.040], ["M9", 83.160, 176.040], ["M9", 83.160, 178.040], ["M9", 83.160, 180.040], ["M9", 83.160, 182.040], ["M9", 83.160, 184.040], ["M9", 83.160, 186.040], ["M9", 83.160, 188.040], ["M9", 83.160, 190.040], ["M9", 83.160, 224.040], ["M9", 83.160, 226.040], ["M9", 83.160, 228.040], ["M9", 83.160, 230.040], ["M9", 83.160, 232.040], ["M9", 83.160, 234.040], ["M9", 83.160, 236.040], ["M9", 83.160, 238.040], ["M9", 83.160, 240.040], ["M9", 83.160, 274.040], ["M9", 83.160, 276.040], ["M9", 83.160, 278.040], ["M9", 83.160, 280.040], ["M9", 83.160, 282.040], ["M9", 83.160, 284.040], ["M9", 83.160, 286.040], ["M9", 83.160, 288.040], ["M9", 83.160, 290.040], ["M9", 83.160, 324.040], ["M9", 83.160, 326.040], ["M9", 83.160, 328.040], ["M9", 83.160, 330.040], ["M9", 83.160, 332.040], ["M9", 83.160, 334.040], ["M9", 83.160, 336.040], ["M9", 83.160, 338.040], ["M9", 83.160, 340.040], ["M9", 83.160, 374.040], ["M9", 83.160, 376.040], ["M9", 83.160, 378.040], ["M9", 83.160, 380.040], ["M9", 83.160, 382.040], ["M9", 83.160, 384.040], ["M9", 83.160, 386.040], ["M9", 83.160, 388.040], ["M9", 83.160, 390.040], ["M9", 83.160, 424.040], ["M9", 83.160, 426.040], ["M9", 83.160, 428.040], ["M9", 83.160, 430.040], ["M9", 83.160, 432.040], ["M9", 83.160, 434.040], ["M9", 83.160, 436.040], ["M9", 83.160, 438.040], ["M9", 83.160, 440.040], ["M9", 83.160, 474.040], ["M9", 83.160, 476.040], ["M9", 83.160, 478.040], ["M9", 83.160, 480.040], ["M9", 83.160, 482.040], ["M9", 83.160, 484.040], ["M9", 83.160, 486.040], ["M9", 83.160, 488.040], ["M9", 83.160, 490.040], ["M9", 133.160, 24.040], ["M9", 133.160, 26.040], ["M9", 133.160, 28.040], ["M9", 133.160, 30.040], ["M9", 133.160, 32.040], ["M9", 133.160, 34.040], ["M9", 133.160, 36.040], ["M9", 133.160, 38.040], ["M9", 133.160, 40.040], ["M9", 133.160, 74.040], ["M9", 133.160, 76.040], ["M9", 133.160, 78.040], ["M9", 133.160, 80.040], ["M9", 133.160, 82.040], ["M9", 133.160, 84.040], ["M9", 133.160, 86.040], ["M9", 133.160, 88.040], ["M9", 133.160, 90.040], ["M9", 133.160, 124.040], ["M9", 133.160, 126.040], ["M9", 133.160, 128.040], ["M9", 133.160, 130.040], ["M9", 133.160, 132.040], ["M9", 133.160, 134.040], ["M9", 133.160, 136.040], ["M9", 133.160, 138.040], ["M9", 133.160, 140.040], ["M9", 133.160, 174.040], ["M9", 133.160, 176.040], ["M9", 133.160, 178.040], ["M9", 133.160, 180.040], ["M9", 133.160, 182.040], ["M9", 133.160, 184.040], ["M9", 133.160, 186.040], ["M9", 133.160, 188.040], ["M9", 133.160, 190.040], ["M9", 133.160, 224.040], ["M9", 133.160, 226.040], ["M9", 133.160, 228.040], ["M9", 133.160, 230.040], ["M9", 133.160, 232.040], ["M9", 133.160, 234.040], ["M9", 133.160, 236.040], ["M9", 133.160, 238.040], ["M9", 133.160, 240.040], ["M9", 133.160, 274.040], ["M9", 133.160, 276.040], ["M9", 133.160, 278.040], ["M9", 133.160, 280.040], ["M9", 133.160, 282.040], ["M9", 133.160, 284.040], ["M9", 133.160, 286.040], ["M9", 133.160, 288.040], ["M9", 133.160, 290.040], ["M9", 133.160, 324.040], ["M9", 133.160, 326.040], ["M9", 133.160, 328.040], ["M9", 133.160, 330.040], ["M9", 133.160, 332.040], ["M9", 133.160, 334.040], ["M9", 133.160, 336.040], ["M9", 133.160, 338.040], ["M9", 133.160, 340.040], ["M9", 133.160, 374.040], ["M9", 133.160, 376.040], ["M9", 133.160, 378.040], ["M9", 133.160, 380.040], ["M9", 133.160, 382.040], ["M9", 133.160, 384.040], ["M9", 133.160, 386.040], ["M9", 133.160, 388.040], ["M9", 133.160, 390.040], ["M9", 133.160, 424.040], ["M9", 133.160, 426.040], ["M9", 133.160, 428.040], ["M9", 133.160, 430.040], ["M9", 133.160, 432.040], ["M9", 133.160, 434.040], ["M9", 133.160, 436.040], ["M9", 133.160, 438.040], ["M9", 133.160, 440.040], ["M9", 133.160, 474.040], ["M9", 133.160, 476.040], ["M9", 133.160, 478.040], ["M9", 133.160, 480.040], ["M9", 133.160, 482.040], ["M9", 133.160, 484.040], ["M9", 133.160, 486.040], ["M9", 133.160, 488.040], ["M9", 133.160, 490.040], ["M9", 183.160, 24.040], ["M9", 183.160, 26.040], ["M9", 183.160, 28.040], ["M9", 183.160, 30.040], ["M9", 183.160, 32.040], ["M9", 183.160, 34.040], ["M9", 183.160, 36.040], ["M9", 183.160, 38.040], ["M9", 183.160, 40.040], ["M9", 183.160, 74.040], ["M9", 183.160, 76.040], ["M9", 183.160, 78.040], ["M9", 183.160, 80.040], ["M9", 183.160, 82.040], ["M9", 183.160, 84.040], ["M9", 183.160, 86.040], ["M9", 183.160, 88.040], ["M9", 183.160, 90.040], ["M9", 183.160, 124.040], ["M9", 183.160, 126.040], ["M9", 183.160, 128.040], ["M9", 183.160, 130.040], ["M9", 183.160, 132.040], ["M9", 183.160, 134.040], ["M9", 183.160, 136.040], ["M9", 183.160, 138.040], ["M9", 183.160, 140.040], ["M9", 183.160, 174.040], ["M9", 183.160, 176.040], ["M9", 183.160, 178.040], ["M9", 183.160, 180.040], ["M9", 183.160, 182.040], ["M9", 183.160, 184.040], ["M9", 183.160, 186.040], ["M9", 183.160, 188.040], ["M9", 183.160, 190.040], ["M9", 183.160, 224.040], ["M9", 183.160, 226.040], ["M9", 183.160, 228.040], ["M9", 183.160, 230.040], ["M9", 183.160, 232.040], ["M9", 183.160, 234.040], ["M9", 183.160, 236.040], ["M9", 183.160, 238.040], ["M9", 183.160, 240.040], ["M9", 183.160, 274.040], ["M9", 183.160, 276.040], ["M9", 183.160, 278.040], ["M9", 183.160, 280.040], ["M9", 183.160, 282.040], ["M9", 183.160, 284.040], ["M9", 183.160, 286.040], ["M9", 183.160, 288.040], ["M9", 183.160, 290.040], ["M9", 183.160, 324.040], ["M9", 183.160, 326.040], ["M9", 183.160, 328.040], ["M9", 183.160, 330.040], ["M9", 183.160, 332.040], ["M9", 183.160, 334.040], ["M9", 183.160, 336.040], ["M9", 183.160, 338.040], ["M9", 183.160, 340.040], ["M9", 183.160, 374.040], ["M9", 183.160, 376.040], ["M9", 183.160, 378.040], ["M9", 183.160, 380.040], ["M9", 183.160, 382.040], ["M9", 183.160, 384.040], ["M9", 183.160, 386.040], ["M9", 183.160, 388.040], ["M9", 183.160, 390.040], ["M9", 183.160, 424.040], ["M9", 183.160, 426.040], ["M9", 183.160, 428.040], ["M9", 183.160, 430.040], ["M9", 183.160, 432.040], ["M9", 183.160, 434.040], ["M9", 183.160, 436.040], ["M9", 183.160, 438.040], ["M9", 183.160, 440.040], ["M9", 183.160, 474.040], ["M9", 183.160, 476.040], ["M9", 183.160, 478.040], ["M9", 183.160, 480.040], ["M9", 183.160, 482.040], ["M9", 183.160, 484.040], ["M9", 183.160, 486.040], ["M9", 183.160, 488.040], ["M9", 183.160, 490.040], ["M9", 233.160, 24.040], ["M9", 233.160, 26.040], ["M9", 233.160, 28.040], ["M9", 233.160, 30.040], ["M9", 233.160, 32.040], ["M9", 233.160, 34.040], ["M9", 233.160, 36.040], ["M9", 233.160, 38.040], ["M9", 233.160, 40.040], ["M9", 233.160, 74.040], ["M9", 233.160, 76.040], ["M9", 233.160, 78.040], ["M9", 233.160, 80.040], ["M9", 233.160, 82.040], ["M9", 233.160, 84.040], ["M9", 233.160, 86.040], ["M9", 233.160, 88.040], ["M9", 233.160, 90.040], ["M9", 233.160, 124.040], ["M9", 233.160, 126.040], ["M9", 233.160, 128.040], ["M9", 233.160, 130.040], ["M9", 233.160, 132.040], ["M9", 233.160, 134.040], ["M9", 233.160, 136.040], ["M9", 233.160, 138.040], ["M9", 233.160, 140.040], ["M9", 233.160, 174.040], ["M9", 233.160, 176.040], ["M9", 233.160, 178.040], ["M9", 233.160, 180.040], ["M9", 233.160, 182.040], ["M9", 233.160, 184.040], ["M9", 233.160, 186.040], ["M9", 233.160, 188.040], ["M9", 233.160, 190.040], ["M9", 233.160, 224.040], ["M9", 233.160, 226.040], ["M9", 233.160, 228.040], ["M9", 233.160, 230.040], ["M9", 233.160, 232.040], ["M9", 233.160, 234.040], ["M9", 233.160, 236.040], ["M9", 233.160, 238.040], ["M9", 233.160, 240.040], ["M9", 233.160, 274.040], ["M9", 233.160, 276.040], ["M9", 233.160, 278.040], ["M9", 233.160, 280.040], ["M9", 233.160, 282.040], ["M9", 233.160, 284.040], ["M9", 233.160, 286.040], ["M9", 233.160, 288.040], ["M9", 233.160, 290.040], ["M9", 233.160, 324.040], ["M9", 233.160, 326.040], ["M9", 233.160, 328.040], ["M9", 233.160, 330.040], ["M9", 233.160, 332.040], ["M9", 233.160, 334.040], ["M9", 233.160, 336.040], ["M9", 233.160, 338.040], ["M9", 233.160, 340.040], ["M9", 233.160, 374.040], ["M9", 233.160, 376.040], ["M9", 233.160, 378.040], ["M9", 233.160, 380.040], ["M9", 233.160, 382.040], ["M9", 233.160, 384.040], ["M9", 233.160, 386.040], ["M9", 233.160, 388.040], ["M9", 233.160, 390.040], ["M9", 233.160, 424.040], ["M9", 233.160, 426.040], ["M9", 233.160, 428.040], ["M9", 233.160, 430.040], ["M9", 233.160, 432.040], ["M9", 233.160, 434.040], ["M9", 233.160, 436.040], ["M9", 233.160, 438.040], ["M9", 233.160, 440.040], ["M9", 233.160, 474.040], ["M9", 233.160, 476.040], ["M9", 233.160, 478.040], ["M9", 233.160, 480.040], ["M9", 233.160, 482.040], ["M9", 233.160, 484.040], ["M9", 233.160, 486.040], ["M9", 233.160, 488.040], ["M9", 233.160, 490.040]]
# ---- end of bump sources ----

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# The partition is a hardened block with its own bench and its own mutant
# run, which reaches every lane; at the top its lanes see only the traffic
# that arbitration steers to them
[[mutants.keep]]
module = "spc_parser"
reason = "partition logic, judged by the partition bench and its own mutant run"

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
# 'make handoff' writes build/handoff, and 'make views-commit' copies it to views/
[[rebuilt]]
committed = "views/spc_top.*.sdc"
built     = "build/handoff/spc_top.*.sdc"

[[rebuilt]]
committed = "views/spc_top_chains.txt"
built     = "build/handoff/spc_top_chains.txt"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The shift simulation has every clock on one edge and no cell delay, so it
# passes a chain whose lockup latch is gone. The chain description counts
# the latches against the flow's scan report and catches it.
[[fault]]
name    = "lockup_removed"
build   = "python3 tests/faults/drop_lockup.py"
command = "make chain-description"
says    = "CHAIN DESCRIPTION FAIL: spc_top chain"
needs   = ["build/spc_top/final.v", "build/spc_parser/final.v"]

[[fault]]
name    = "bist_done_tied"
build   = "python3 tests/faults/bist_done_tied.py"
command = "make bist-netlist"
says    = "BIST_STATUS 000000000000002f after the run"
needs   = ["build/spc_top/final.v", "build/spc_parser/final.v"]
release = true
