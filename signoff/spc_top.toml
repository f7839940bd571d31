# ============================================================================
# spc_top.toml
# Sign-off configuration of the top level
# ============================================================================

include  = "signoff/spc_top.limits.toml"
design   = "designs/spc_top.json"
patience = 3

# The partition's views; an early run may point this at views of a placed partition
[vars]
parser_views = "build/spc_parser/views"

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
lef  = "build/spc_parser/views/spc_parser.lef"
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

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# The partition is a hardened block with its own bench and its own mutant
# run, which reaches every lane; at the top its lanes see only the traffic
# that arbitration steers to them
[[mutants.keep]]
module = "spc_parser"
reason = "partition logic, judged by the partition bench and its own mutant run"
