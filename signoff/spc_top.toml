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
reason = "test mode from the SCAN instruction changes only at Update-IR while the logic is idle under test; it selects the reset bypass and deselects the BIST multiplexers"

# Chain 7 ends on the TAP side's BIST status synchronizer
[[crossing]]
scheme = "other"
from   = ["u_bist_seq.u_status_sync.sync_out"]
to     = ["scan_out"]
modes  = ["func", "capture", "bist", "tap"]
reason = "the last flop of chain 7 is a tck register that also drives scan_out[7]; the tester reads the chain outputs only while shifting, so outside shift the port carries no data that is sampled"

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
sources.VDD = [["M9", 11.360, 6.660], ["M9", 11.360, 8.660], ["M9", 11.360, 10.660], ["M9", 11.360, 12.660], ["M9", 11.360, 14.660], ["M9", 11.360, 16.660], ["M9", 11.360, 18.660], ["M9", 11.360, 20.660], ["M9", 11.360, 22.660], ["M9", 11.360, 56.660], ["M9", 11.360, 58.660], ["M9", 11.360, 60.660], ["M9", 11.360, 62.660], ["M9", 11.360, 64.660], ["M9", 11.360, 66.660], ["M9", 11.360, 68.660], ["M9", 11.360, 70.660], ["M9", 11.360, 72.660], ["M9", 11.360, 106.660], ["M9", 11.360, 108.660], ["M9", 11.360, 110.660], ["M9", 11.360, 112.660], ["M9", 11.360, 114.660], ["M9", 11.360, 116.660], ["M9", 11.360, 118.660], ["M9", 11.360, 120.660], ["M9", 11.360, 122.660], ["M9", 11.360, 156.660], ["M9", 11.360, 158.660], ["M9", 11.360, 160.660], ["M9", 11.360, 162.660], ["M9", 11.360, 164.660], ["M9", 11.360, 166.660], ["M9", 11.360, 168.660], ["M9", 11.360, 170.660], ["M9", 11.360, 172.660], ["M9", 11.360, 206.660], ["M9", 11.360, 208.660], ["M9", 11.360, 210.660], ["M9", 11.360, 212.660], ["M9", 11.360, 214.660], ["M9", 11.360, 216.660], ["M9", 11.360, 218.660], ["M9", 11.360, 220.660], ["M9", 11.360, 222.660], ["M9", 11.360, 256.660], ["M9", 11.360, 258.660], ["M9", 11.360, 260.660], ["M9", 11.360, 262.660], ["M9", 11.360, 264.660], ["M9", 11.360, 266.660], ["M9", 11.360, 268.660], ["M9", 11.360, 270.660], ["M9", 11.360, 272.660], ["M9", 11.360, 306.660], ["M9", 11.360, 308.660], ["M9", 11.360, 310.660], ["M9", 11.360, 312.660], ["M9", 11.360, 314.660], ["M9", 11.360, 316.660], ["M9", 11.360, 318.660], ["M9", 11.360, 320.660], ["M9", 11.360, 322.660], ["M9", 11.360, 356.660], ["M9", 11.360, 358.660], ["M9", 11.360, 360.660], ["M9", 11.360, 362.660], ["M9", 11.360, 364.660], ["M9", 11.360, 366.660], ["M9", 11.360, 368.660], ["M9", 11.360, 370.660], ["M9", 11.360, 372.660], ["M9", 11.360, 406.660], ["M9", 11.360, 408.660], ["M9", 11.360, 410.660], ["M9", 11.360, 412.660], ["M9", 11.360, 414.660], ["M9", 11.360, 416.660], ["M9", 11.360, 418.660], ["M9", 11.360, 420.660], ["M9", 11.360, 422.660], ["M9", 11.360, 456.660], ["M9", 11.360, 458.660], ["M9", 11.360, 460.660], ["M9", 11.360, 462.660], ["M9", 11.360, 464.660], ["M9", 11.360, 466.660], ["M9", 11.360, 468.660], ["M9", 11.360, 470.660], ["M9", 11.360, 472.660], ["M9", 61.360, 6.660], ["M9", 61.360, 8.660], ["M9", 61.360, 10.660], ["M9", 61.360, 12.660], ["M9", 61.360, 14.660], ["M9", 61.360, 16.660], ["M9", 61.360, 18.660], ["M9", 61.360, 20.660], ["M9", 61.360, 22.660], ["M9", 61.360, 56.660], ["M9", 61.360, 58.660], ["M9", 61.360, 60.660], ["M9", 61.360, 62.660], ["M9", 61.360, 64.660], ["M9", 61.360, 66.660], ["M9", 61.360, 68.660], ["M9", 61.360, 70.660], ["M9", 61.360, 72.660], ["M9", 61.360, 106.660], ["M9", 61.360, 108.660], ["M9", 61.360, 110.660], ["M9", 61.360, 112.660], ["M9", 61.360, 114.660], ["M9", 61.360, 116.660], ["M9", 61.360, 118.660], ["M9", 61.360, 120.660], ["M9", 61.360, 122.660], ["M9", 61.360, 156.660], ["M9", 61.360, 158.660], ["M9", 61.360, 160.660], ["M9", 61.360, 162.660], ["M9", 61.360, 164.660], ["M9", 61.360, 166.660], ["M9", 61.360, 168.660], ["M9", 61.360, 170.660], ["M9", 61.360, 172.660], ["M9", 61.360, 206.660], ["M9", 61.360, 208.660], ["M9", 61.360, 210.660], ["M9", 61.360, 212.660], ["M9", 61.360, 214.660], ["M9", 61.360, 216.660], ["M9", 61.360, 218.660], ["M9", 61.360, 220.660], ["M9", 61.360, 222.660], ["M9", 61.360, 256.660], ["M9", 61.360, 258.660], ["M9", 61.360, 260.660], ["M9", 61.360, 262.660], ["M9", 61.360, 264.660], ["M9", 61.360, 266.660], ["M9", 61.360, 268.660], ["M9", 61.360, 270.660], ["M9", 61.360, 272.660], ["M9", 61.360, 306.660], ["M9", 61.360, 308.660], ["M9", 61.360, 310.660], ["M9", 61.360, 312.660], ["M9", 61.360, 314.660], ["M9", 61.360, 316.660], ["M9", 61.360, 318.660], ["M9", 61.360, 320.660], ["M9", 61.360, 322.660], ["M9", 61.360, 356.660], ["M9", 61.360, 358.660], ["M9", 61.360, 360.660], ["M9", 61.360, 362.660], ["M9", 61.360, 364.660], ["M9", 61.360, 366.660], ["M9", 61.360, 368.660], ["M9", 61.360, 370.660], ["M9", 61.360, 372.660], ["M9", 61.360, 406.660], ["M9", 61.360, 408.660], ["M9", 61.360, 410.660], ["M9", 61.360, 412.660], ["M9", 61.360, 414.660], ["M9", 61.360, 416.660], ["M9", 61.360, 418.660], ["M9", 61.360, 420.660], ["M9", 61.360, 422.660], ["M9", 61.360, 456.660], ["M9", 61.360, 458.660], ["M9", 61.360, 460.660], ["M9", 61.360, 462.660], ["M9", 61.360, 464.660], ["M9", 61.360, 466.660], ["M9", 61.360, 468.660], ["M9", 61.360, 470.660], ["M9", 61.360, 472.660], ["M9", 111.360, 6.660], ["M9", 111.360, 8.660], ["M9", 111.360, 10.660], ["M9", 111.360, 12.660], ["M9", 111.360, 14.660], ["M9", 111.360, 16.660], ["M9", 111.360, 18.660], ["M9", 111.360, 20.660], ["M9", 111.360, 22.660], ["M9", 111.360, 56.660], ["M9", 111.360, 58.660], ["M9", 111.360, 60.660], ["M9", 111.360, 62.660], ["M9", 111.360, 64.660], ["M9", 111.360, 66.660], ["M9", 111.360, 68.660], ["M9", 111.360, 70.660], ["M9", 111.360, 72.660], ["M9", 111.360, 106.660], ["M9", 111.360, 108.660], ["M9", 111.360, 110.660], ["M9", 111.360, 112.660], ["M9", 111.360, 114.660], ["M9", 111.360, 116.660], ["M9", 111.360, 118.660], ["M9", 111.360, 120.660], ["M9", 111.360, 122.660], ["M9", 111.360, 156.660], ["M9", 111.360, 158.660], ["M9", 111.360, 160.660], ["M9", 111.360, 162.660], ["M9", 111.360, 164.660], ["M9", 111.360, 166.660], ["M9", 111.360, 168.660], ["M9", 111.360, 170.660], ["M9", 111.360, 172.660], ["M9", 111.360, 206.660], ["M9", 111.360, 208.660], ["M9", 111.360, 210.660], ["M9", 111.360, 212.660], ["M9", 111.360, 214.660], ["M9", 111.360, 216.660], ["M9", 111.360, 218.660], ["M9", 111.360, 220.660], ["M9", 111.360, 222.660], ["M9", 111.360, 256.660], ["M9", 111.360, 258.660], ["M9", 111.360, 260.660], ["M9", 111.360, 262.660], ["M9", 111.360, 264.660], ["M9", 111.360, 266.660], ["M9", 111.360, 268.660], ["M9", 111.360, 270.660], ["M9", 111.360, 272.660], ["M9", 111.360, 306.660], ["M9", 111.360, 308.660], ["M9", 111.360, 310.660], ["M9", 111.360, 312.660], ["M9", 111.360, 314.660], ["M9", 111.360, 316.660], ["M9", 111.360, 318.660], ["M9", 111.360, 320.660], ["M9", 111.360, 322.660], ["M9", 111.360, 356.660], ["M9", 111.360, 358.660], ["M9", 111.360, 360.660], ["M9", 111.360, 362.660], ["M9", 111.360, 364.660], ["M9", 111.360, 366.660], ["M9", 111.360, 368.660], ["M9", 111.360, 370.660], ["M9", 111.360, 372.660], ["M9", 111.360, 406.660], ["M9", 111.360, 408.660], ["M9", 111.360, 410.660], ["M9", 111.360, 412.660], ["M9", 111.360, 414.660], ["M9", 111.360, 416.660], ["M9", 111.360, 418.660], ["M9", 111.360, 420.660], ["M9", 111.360, 422.660], ["M9", 111.360, 456.660], ["M9", 111.360, 458.660], ["M9", 111.360, 460.660], ["M9", 111.360, 462.660], ["M9", 111.360, 464.660], ["M9", 111.360, 466.660], ["M9", 111.360, 468.660], ["M9", 111.360, 470.660], ["M9", 111.360, 472.660], ["M9", 161.360, 6.660], ["M9", 161.360, 8.660], ["M9", 161.360, 10.660], ["M9", 161.360, 12.660], ["M9", 161.360, 14.660], ["M9", 161.360, 16.660], ["M9", 161.360, 18.660], ["M9", 161.360, 20.660], ["M9", 161.360, 22.660], ["M9", 161.360, 56.660], ["M9", 161.360, 58.660], ["M9", 161.360, 60.660], ["M9", 161.360, 62.660], ["M9", 161.360, 64.660], ["M9", 161.360, 66.660], ["M9", 161.360, 68.660], ["M9", 161.360, 70.660], ["M9", 161.360, 72.660], ["M9", 161.360, 106.660], ["M9", 161.360, 108.660], ["M9", 161.360, 110.660], ["M9", 161.360, 112.660], ["M9", 161.360, 114.660], ["M9", 161.360, 116.660], ["M9", 161.360, 118.660], ["M9", 161.360, 120.660], ["M9", 161.360, 122.660], ["M9", 161.360, 156.660], ["M9", 161.360, 158.660], ["M9", 161.360, 160.660], ["M9", 161.360, 162.660], ["M9", 161.360, 164.660], ["M9", 161.360, 166.660], ["M9", 161.360, 168.660], ["M9", 161.360, 170.660], ["M9", 161.360, 172.660], ["M9", 161.360, 206.660], ["M9", 161.360, 208.660], ["M9", 161.360, 210.660], ["M9", 161.360, 212.660], ["M9", 161.360, 214.660], ["M9", 161.360, 216.660], ["M9", 161.360, 218.660], ["M9", 161.360, 220.660], ["M9", 161.360, 222.660], ["M9", 161.360, 256.660], ["M9", 161.360, 258.660], ["M9", 161.360, 260.660], ["M9", 161.360, 262.660], ["M9", 161.360, 264.660], ["M9", 161.360, 266.660], ["M9", 161.360, 268.660], ["M9", 161.360, 270.660], ["M9", 161.360, 272.660], ["M9", 161.360, 306.660], ["M9", 161.360, 308.660], ["M9", 161.360, 310.660], ["M9", 161.360, 312.660], ["M9", 161.360, 314.660], ["M9", 161.360, 316.660], ["M9", 161.360, 318.660], ["M9", 161.360, 320.660], ["M9", 161.360, 322.660], ["M9", 161.360, 356.660], ["M9", 161.360, 358.660], ["M9", 161.360, 360.660], ["M9", 161.360, 362.660], ["M9", 161.360, 364.660], ["M9", 161.360, 366.660], ["M9", 161.360, 368.660], ["M9", 161.360, 370.660], ["M9", 161.360, 372.660], ["M9", 161.360, 406.660], ["M9", 161.360, 408.660], ["M9", 161.360, 410.660], ["M9", 161.360, 412.660], ["M9", 161.360, 414.660], ["M9", 161.360, 416.660], ["M9", 161.360, 418.660], ["M9", 161.360, 420.660], ["M9", 161.360, 422.660], ["M9", 161.360, 456.660], ["M9", 161.360, 458.660], ["M9", 161.360, 460.660], ["M9", 161.360, 462.660], ["M9", 161.360, 464.660], ["M9", 161.360, 466.660], ["M9", 161.360, 468.660], ["M9", 161.360, 470.660], ["M9", 161.360, 472.660], ["M9", 211.360, 6.660], ["M9", 211.360, 8.660], ["M9", 211.360, 10.660], ["M9", 211.360, 12.660], ["M9", 211.360, 14.660], ["M9", 211.360, 16.660], ["M9", 211.360, 18.660], ["M9", 211.360, 20.660], ["M9", 211.360, 22.660], ["M9", 211.360, 56.660], ["M9", 211.360, 58.660], ["M9", 211.360, 60.660], ["M9", 211.360, 62.660], ["M9", 211.360, 64.660], ["M9", 211.360, 66.660], ["M9", 211.360, 68.660], ["M9", 211.360, 70.660], ["M9", 211.360, 72.660], ["M9", 211.360, 106.660], ["M9", 211.360, 108.660], ["M9", 211.360, 110.660], ["M9", 211.360, 112.660], ["M9", 211.360, 114.660], ["M9", 211.360, 116.660], ["M9", 211.360, 118.660], ["M9", 211.360, 120.660], ["M9", 211.360, 122.660], ["M9", 211.360, 156.660], ["M9", 211.360, 158.660], ["M9", 211.360, 160.660], ["M9", 211.360, 162.660], ["M9", 211.360, 164.660], ["M9", 211.360, 166.660], ["M9", 211.360, 168.660], ["M9", 211.360, 170.660], ["M9", 211.360, 172.660], ["M9", 211.360, 206.660], ["M9", 211.360, 208.660], ["M9", 211.360, 210.660], ["M9", 211.360, 212.660], ["M9", 211.360, 214.660], ["M9", 211.360, 216.660], ["M9", 211.360, 218.660], ["M9", 211.360, 220.660], ["M9", 211.360, 222.660], ["M9", 211.360, 256.660], ["M9", 211.360, 258.660], ["M9", 211.360, 260.660], ["M9", 211.360, 262.660], ["M9", 211.360, 264.660], ["M9", 211.360, 266.660], ["M9", 211.360, 268.660], ["M9", 211.360, 270.660], ["M9", 211.360, 272.660], ["M9", 211.360, 306.660], ["M9", 211.360, 308.660], ["M9", 211.360, 310.660], ["M9", 211.360, 312.660], ["M9", 211.360, 314.660], ["M9", 211.360, 316.660], ["M9", 211.360, 318.660], ["M9", 211.360, 320.660], ["M9", 211.360, 322.660], ["M9", 211.360, 356.660], ["M9", 211.360, 358.660], ["M9", 211.360, 360.660], ["M9", 211.360, 362.660], ["M9", 211.360, 364.660], ["M9", 211.360, 366.660], ["M9", 211.360, 368.660], ["M9", 211.360, 370.660], ["M9", 211.360, 372.660], ["M9", 211.360, 406.660], ["M9", 211.360, 408.660], ["M9", 211.360, 410.660], ["M9", 211.360, 412.660], ["M9", 211.360, 414.660], ["M9", 211.360, 416.660], ["M9", 211.360, 418.660], ["M9", 211.360, 420.660], ["M9", 211.360, 422.660], ["M9", 211.360, 456.660], ["M9", 211.360, 458.660], ["M9", 211.360, 460.660], ["M9", 211.360, 462.660], ["M9", 211.360, 464.660], ["M9", 211.360, 466.660], ["M9", 211.360, 468.660], ["M9", 211.360, 470.660], ["M9", 211.360, 472.660]]
sources.VSS = [["M9", 33.160, 19.160], ["M9", 33.160, 21.160], ["M9", 33.160, 23.160], ["M9", 33.160, 25.160], ["M9", 33.160, 27.160], ["M9", 33.160, 29.160], ["M9", 33.160, 31.160], ["M9", 33.160, 33.160], ["M9", 33.160, 35.160], ["M9", 33.160, 69.160], ["M9", 33.160, 71.160], ["M9", 33.160, 73.160], ["M9", 33.160, 75.160], ["M9", 33.160, 77.160], ["M9", 33.160, 79.160], ["M9", 33.160, 81.160], ["M9", 33.160, 83.160], ["M9", 33.160, 85.160], ["M9", 33.160, 119.160], ["M9", 33.160, 121.160], ["M9", 33.160, 123.160], ["M9", 33.160, 125.160], ["M9", 33.160, 127.160], ["M9", 33.160, 129.160], ["M9", 33.160, 131.160], ["M9", 33.160, 133.160], ["M9", 33.160, 135.160], ["M9", 33.160, 169.160], ["M9", 33.160, 171.160], ["M9", 33.160, 173.160], ["M9", 33.160, 175.160], ["M9", 33.160, 177.160], ["M9", 33.160, 179.160], ["M9", 33.160, 181.160], ["M9", 33.160, 183.160], ["M9", 33.160, 185.160], ["M9", 33.160, 219.160], ["M9", 33.160, 221.160], ["M9", 33.160, 223.160], ["M9", 33.160, 225.160], ["M9", 33.160, 227.160], ["M9", 33.160, 229.160], ["M9", 33.160, 231.160], ["M9", 33.160, 233.160], ["M9", 33.160, 235.160], ["M9", 33.160, 269.160], ["M9", 33.160, 271.160], ["M9", 33.160, 273.160], ["M9", 33.160, 275.160], ["M9", 33.160, 277.160], ["M9", 33.160, 279.160], ["M9", 33.160, 281.160], ["M9", 33.160, 283.160], ["M9", 33.160, 285.160], ["M9", 33.160, 319.160], ["M9", 33.160, 321.160], ["M9", 33.160, 323.160], ["M9", 33.160, 325.160], ["M9", 33.160, 327.160], ["M9", 33.160, 329.160], ["M9", 33.160, 331.160], ["M9", 33.160, 333.160], ["M9", 33.160, 335.160], ["M9", 33.160, 369.160], ["M9", 33.160, 371.160], ["M9", 33.160, 373.160], ["M9", 33.160, 375.160], ["M9", 33.160, 377.160], ["M9", 33.160, 379.160], ["M9", 33.160, 381.160], ["M9", 33.160, 383.160], ["M9", 33.160, 385.160], ["M9", 33.160, 419.160], ["M9", 33.160, 421.160], ["M9", 33.160, 423.160], ["M9", 33.160, 425.160], ["M9", 33.160, 427.160], ["M9", 33.160, 429.160], ["M9", 33.160, 431.160], ["M9", 33.160, 433.160], ["M9", 33.160, 435.160], ["M9", 33.160, 469.160], ["M9", 33.160, 471.160], ["M9", 33.160, 473.160], ["M9", 33.160, 475.160], ["M9", 33.160, 477.160], ["M9", 33.160, 479.160], ["M9", 33.160, 481.160], ["M9", 33.160, 483.160], ["M9", 33.160, 485.160], ["M9", 83.160, 19.160], ["M9", 83.160, 21.160], ["M9", 83.160, 23.160], ["M9", 83.160, 25.160], ["M9", 83.160, 27.160], ["M9", 83.160, 29.160], ["M9", 83.160, 31.160], ["M9", 83.160, 33.160], ["M9", 83.160, 35.160], ["M9", 83.160, 69.160], ["M9", 83.160, 71.160], ["M9", 83.160, 73.160], ["M9", 83.160, 75.160], ["M9", 83.160, 77.160], ["M9", 83.160, 79.160], ["M9", 83.160, 81.160], ["M9", 83.160, 83.160], ["M9", 83.160, 85.160], ["M9", 83.160, 119.160], ["M9", 83.160, 121.160], ["M9", 83.160, 123.160], ["M9", 83.160, 125.160], ["M9", 83.160, 127.160], ["M9", 83.160, 129.160], ["M9", 83.160, 131.160], ["M9", 83.160, 133.160], ["M9", 83.160, 135.160], ["M9", 83.160, 169.160], ["M9", 83.160, 171.160], ["M9", 83.160, 173.160], ["M9", 83.160, 175.160], ["M9", 83.160, 177.160], ["M9", 83.160, 179.160], ["M9", 83.160, 181.160], ["M9", 83.160, 183.160], ["M9", 83.160, 185.160], ["M9", 83.160, 219.160], ["M9", 83.160, 221.160], ["M9", 83.160, 223.160], ["M9", 83.160, 225.160], ["M9", 83.160, 227.160], ["M9", 83.160, 229.160], ["M9", 83.160, 231.160], ["M9", 83.160, 233.160], ["M9", 83.160, 235.160], ["M9", 83.160, 269.160], ["M9", 83.160, 271.160], ["M9", 83.160, 273.160], ["M9", 83.160, 275.160], ["M9", 83.160, 277.160], ["M9", 83.160, 279.160], ["M9", 83.160, 281.160], ["M9", 83.160, 283.160], ["M9", 83.160, 285.160], ["M9", 83.160, 319.160], ["M9", 83.160, 321.160], ["M9", 83.160, 323.160], ["M9", 83.160, 325.160], ["M9", 83.160, 327.160], ["M9", 83.160, 329.160], ["M9", 83.160, 331.160], ["M9", 83.160, 333.160], ["M9", 83.160, 335.160], ["M9", 83.160, 369.160], ["M9", 83.160, 371.160], ["M9", 83.160, 373.160], ["M9", 83.160, 375.160], ["M9", 83.160, 377.160], ["M9", 83.160, 379.160], ["M9", 83.160, 381.160], ["M9", 83.160, 383.160], ["M9", 83.160, 385.160], ["M9", 83.160, 419.160], ["M9", 83.160, 421.160], ["M9", 83.160, 423.160], ["M9", 83.160, 425.160], ["M9", 83.160, 427.160], ["M9", 83.160, 429.160], ["M9", 83.160, 431.160], ["M9", 83.160, 433.160], ["M9", 83.160, 435.160], ["M9", 83.160, 469.160], ["M9", 83.160, 471.160], ["M9", 83.160, 473.160], ["M9", 83.160, 475.160], ["M9", 83.160, 477.160], ["M9", 83.160, 479.160], ["M9", 83.160, 481.160], ["M9", 83.160, 483.160], ["M9", 83.160, 485.160], ["M9", 133.160, 19.160], ["M9", 133.160, 21.160], ["M9", 133.160, 23.160], ["M9", 133.160, 25.160], ["M9", 133.160, 27.160], ["M9", 133.160, 29.160], ["M9", 133.160, 31.160], ["M9", 133.160, 33.160], ["M9", 133.160, 35.160], ["M9", 133.160, 69.160], ["M9", 133.160, 71.160], ["M9", 133.160, 73.160], ["M9", 133.160, 75.160], ["M9", 133.160, 77.160], ["M9", 133.160, 79.160], ["M9", 133.160, 81.160], ["M9", 133.160, 83.160], ["M9", 133.160, 85.160], ["M9", 133.160, 119.160], ["M9", 133.160, 121.160], ["M9", 133.160, 123.160], ["M9", 133.160, 125.160], ["M9", 133.160, 127.160], ["M9", 133.160, 129.160], ["M9", 133.160, 131.160], ["M9", 133.160, 133.160], ["M9", 133.160, 135.160], ["M9", 133.160, 169.160], ["M9", 133.160, 171.160], ["M9", 133.160, 173.160], ["M9", 133.160, 175.160], ["M9", 133.160, 177.160], ["M9", 133.160, 179.160], ["M9", 133.160, 181.160], ["M9", 133.160, 183.160], ["M9", 133.160, 185.160], ["M9", 133.160, 219.160], ["M9", 133.160, 221.160], ["M9", 133.160, 223.160], ["M9", 133.160, 225.160], ["M9", 133.160, 227.160], ["M9", 133.160, 229.160], ["M9", 133.160, 231.160], ["M9", 133.160, 233.160], ["M9", 133.160, 235.160], ["M9", 133.160, 269.160], ["M9", 133.160, 271.160], ["M9", 133.160, 273.160], ["M9", 133.160, 275.160], ["M9", 133.160, 277.160], ["M9", 133.160, 279.160], ["M9", 133.160, 281.160], ["M9", 133.160, 283.160], ["M9", 133.160, 285.160], ["M9", 133.160, 319.160], ["M9", 133.160, 321.160], ["M9", 133.160, 323.160], ["M9", 133.160, 325.160], ["M9", 133.160, 327.160], ["M9", 133.160, 329.160], ["M9", 133.160, 331.160], ["M9", 133.160, 333.160], ["M9", 133.160, 335.160], ["M9", 133.160, 369.160], ["M9", 133.160, 371.160], ["M9", 133.160, 373.160], ["M9", 133.160, 375.160], ["M9", 133.160, 377.160], ["M9", 133.160, 379.160], ["M9", 133.160, 381.160], ["M9", 133.160, 383.160], ["M9", 133.160, 385.160], ["M9", 133.160, 419.160], ["M9", 133.160, 421.160], ["M9", 133.160, 423.160], ["M9", 133.160, 425.160], ["M9", 133.160, 427.160], ["M9", 133.160, 429.160], ["M9", 133.160, 431.160], ["M9", 133.160, 433.160], ["M9", 133.160, 435.160], ["M9", 133.160, 469.160], ["M9", 133.160, 471.160], ["M9", 133.160, 473.160], ["M9", 133.160, 475.160], ["M9", 133.160, 477.160], ["M9", 133.160, 479.160], ["M9", 133.160, 481.160], ["M9", 133.160, 483.160], ["M9", 133.160, 485.160], ["M9", 183.160, 19.160], ["M9", 183.160, 21.160], ["M9", 183.160, 23.160], ["M9", 183.160, 25.160], ["M9", 183.160, 27.160], ["M9", 183.160, 29.160], ["M9", 183.160, 31.160], ["M9", 183.160, 33.160], ["M9", 183.160, 35.160], ["M9", 183.160, 69.160], ["M9", 183.160, 71.160], ["M9", 183.160, 73.160], ["M9", 183.160, 75.160], ["M9", 183.160, 77.160], ["M9", 183.160, 79.160], ["M9", 183.160, 81.160], ["M9", 183.160, 83.160], ["M9", 183.160, 85.160], ["M9", 183.160, 119.160], ["M9", 183.160, 121.160], ["M9", 183.160, 123.160], ["M9", 183.160, 125.160], ["M9", 183.160, 127.160], ["M9", 183.160, 129.160], ["M9", 183.160, 131.160], ["M9", 183.160, 133.160], ["M9", 183.160, 135.160], ["M9", 183.160, 169.160], ["M9", 183.160, 171.160], ["M9", 183.160, 173.160], ["M9", 183.160, 175.160], ["M9", 183.160, 177.160], ["M9", 183.160, 179.160], ["M9", 183.160, 181.160], ["M9", 183.160, 183.160], ["M9", 183.160, 185.160], ["M9", 183.160, 219.160], ["M9", 183.160, 221.160], ["M9", 183.160, 223.160], ["M9", 183.160, 225.160], ["M9", 183.160, 227.160], ["M9", 183.160, 229.160], ["M9", 183.160, 231.160], ["M9", 183.160, 233.160], ["M9", 183.160, 235.160], ["M9", 183.160, 269.160], ["M9", 183.160, 271.160], ["M9", 183.160, 273.160], ["M9", 183.160, 275.160], ["M9", 183.160, 277.160], ["M9", 183.160, 279.160], ["M9", 183.160, 281.160], ["M9", 183.160, 283.160], ["M9", 183.160, 285.160], ["M9", 183.160, 319.160], ["M9", 183.160, 321.160], ["M9", 183.160, 323.160], ["M9", 183.160, 325.160], ["M9", 183.160, 327.160], ["M9", 183.160, 329.160], ["M9", 183.160, 331.160], ["M9", 183.160, 333.160], ["M9", 183.160, 335.160], ["M9", 183.160, 369.160], ["M9", 183.160, 371.160], ["M9", 183.160, 373.160], ["M9", 183.160, 375.160], ["M9", 183.160, 377.160], ["M9", 183.160, 379.160], ["M9", 183.160, 381.160], ["M9", 183.160, 383.160], ["M9", 183.160, 385.160], ["M9", 183.160, 419.160], ["M9", 183.160, 421.160], ["M9", 183.160, 423.160], ["M9", 183.160, 425.160], ["M9", 183.160, 427.160], ["M9", 183.160, 429.160], ["M9", 183.160, 431.160], ["M9", 183.160, 433.160], ["M9", 183.160, 435.160], ["M9", 183.160, 469.160], ["M9", 183.160, 471.160], ["M9", 183.160, 473.160], ["M9", 183.160, 475.160], ["M9", 183.160, 477.160], ["M9", 183.160, 479.160], ["M9", 183.160, 481.160], ["M9", 183.160, 483.160], ["M9", 183.160, 485.160], ["M9", 233.160, 19.160], ["M9", 233.160, 21.160], ["M9", 233.160, 23.160], ["M9", 233.160, 25.160], ["M9", 233.160, 27.160], ["M9", 233.160, 29.160], ["M9", 233.160, 31.160], ["M9", 233.160, 33.160], ["M9", 233.160, 35.160], ["M9", 233.160, 69.160], ["M9", 233.160, 71.160], ["M9", 233.160, 73.160], ["M9", 233.160, 75.160], ["M9", 233.160, 77.160], ["M9", 233.160, 79.160], ["M9", 233.160, 81.160], ["M9", 233.160, 83.160], ["M9", 233.160, 85.160], ["M9", 233.160, 119.160], ["M9", 233.160, 121.160], ["M9", 233.160, 123.160], ["M9", 233.160, 125.160], ["M9", 233.160, 127.160], ["M9", 233.160, 129.160], ["M9", 233.160, 131.160], ["M9", 233.160, 133.160], ["M9", 233.160, 135.160], ["M9", 233.160, 169.160], ["M9", 233.160, 171.160], ["M9", 233.160, 173.160], ["M9", 233.160, 175.160], ["M9", 233.160, 177.160], ["M9", 233.160, 179.160], ["M9", 233.160, 181.160], ["M9", 233.160, 183.160], ["M9", 233.160, 185.160], ["M9", 233.160, 219.160], ["M9", 233.160, 221.160], ["M9", 233.160, 223.160], ["M9", 233.160, 225.160], ["M9", 233.160, 227.160], ["M9", 233.160, 229.160], ["M9", 233.160, 231.160], ["M9", 233.160, 233.160], ["M9", 233.160, 235.160], ["M9", 233.160, 269.160], ["M9", 233.160, 271.160], ["M9", 233.160, 273.160], ["M9", 233.160, 275.160], ["M9", 233.160, 277.160], ["M9", 233.160, 279.160], ["M9", 233.160, 281.160], ["M9", 233.160, 283.160], ["M9", 233.160, 285.160], ["M9", 233.160, 319.160], ["M9", 233.160, 321.160], ["M9", 233.160, 323.160], ["M9", 233.160, 325.160], ["M9", 233.160, 327.160], ["M9", 233.160, 329.160], ["M9", 233.160, 331.160], ["M9", 233.160, 333.160], ["M9", 233.160, 335.160], ["M9", 233.160, 369.160], ["M9", 233.160, 371.160], ["M9", 233.160, 373.160], ["M9", 233.160, 375.160], ["M9", 233.160, 377.160], ["M9", 233.160, 379.160], ["M9", 233.160, 381.160], ["M9", 233.160, 383.160], ["M9", 233.160, 385.160], ["M9", 233.160, 419.160], ["M9", 233.160, 421.160], ["M9", 233.160, 423.160], ["M9", 233.160, 425.160], ["M9", 233.160, 427.160], ["M9", 233.160, 429.160], ["M9", 233.160, 431.160], ["M9", 233.160, 433.160], ["M9", 233.160, 435.160], ["M9", 233.160, 469.160], ["M9", 233.160, 471.160], ["M9", 233.160, 473.160], ["M9", 233.160, 475.160], ["M9", 233.160, 477.160], ["M9", 233.160, 479.160], ["M9", 233.160, 481.160], ["M9", 233.160, 483.160], ["M9", 233.160, 485.160]]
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
