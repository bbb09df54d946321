include = "signoff/attn_top.limits.toml"
design = "design.json"
patience = 4

# The bank's views: the routed bank's, its abstract with the supply pins cut into 5.4 um pieces (the top's
# sign-off database is read with that abstract: flow/signoff_db.tcl), or the placed bank's for CI's early checks.
[vars]
views = "build/flow/attn_bank/abstract_signoff"

[files]
synth = "build/flow/attn_top/results/asap7/attn_top/base/1_2_yosys.v"
odb = "build/flow/attn_top/results/asap7/attn_top/eco/6_final_signoff.odb"
gds = "build/flow/attn_top/results/asap7/attn_top/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/attn_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/attn_top_mbist.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "attn_bank"
lef = "$views/attn_bank.lef"
gds = "build/flow/attn_bank/results/asap7/attn_bank/eco/6_final.gds"
lib = { slow = "$views/attn_bank_slow.lib", typical = "$views/attn_bank_typical.lib", fast = "$views/attn_bank_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into chains in the layout"

# STRUCTURE
[[allow]]
what = "latch"
names = ["chain*_lockup*", "g_chain*"]
reason = "DLL lockup latches (DLLx1, resized by the repairs) where a scan chain crosses between clock branches or into a bank; each holds the shifted bit for the low half of the clock"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]", "query_tlast"]
reason = "registers are word-aligned 32-bit words whose writable fields lie in bits 4 to 0; htrans[1] alone tells an access from IDLE and BUSY; a query is always two beats, so TLAST adds nothing that the beat count does not give"

[[allow]]
what = "constant_output"
names = ["res_tuser[12]", "res_tuser[13]", "res_tuser[14]", "res_tuser[15]"]
reason = "the top four bits of the result TUSER are reserved and read as zero"

# CLOCK CROSSINGS
# An entry takes the crossings that no earlier one has taken, so the TAP's own resets come first.
[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_reset.u_tck_sync.meta", "u_reset.u_tck_sync.q"]
reason = "trst_n clears the tck reset synchronizer asynchronously, also between tck edges, and is released through it; the TAP takes only the synchronized reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_tap.u_core_reset_sync.meta", "u_tap.u_core_reset_sync.q"]
reason = "rst_n clears the tck synchronizer of the MBIST request clear asynchronously, so that a core reset with tck stopped leaves no request that would start MBIST later; the request takes the release on tck"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn", "u_reset.u_core_sync.q", "u_reset.u_hclk_sync.q"]
reason = "each reset pin into its own domain's synchronizer, and each synchronized reset into the synchronizers of the other domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.reg_req", "u_mbist.mbist_ack", "u_regs.irq_core", "u_regs.reg_ack", "u_tap.mbist_req"]
reason = "request and acknowledge levels of the four-phase register and MBIST handshakes and the interrupt level, each into a two-flop cdc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.mbist_status"]
to = ["u_tap.u_done_sync.meta"]
reason = "the done bit of the MBIST status, a level held until the next request, into a two-flop cdc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.reg_write", "u_ahb.reg_addr", "u_ahb.reg_wdata"]
reason = "loaded before reg_req rises and held, with no reset, until the next address phase, so they stay stable through an hresetn too; clk takes them after u_regs.u_req_sync has passed the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_rdata"]
to = ["u_ahb.hrdata"]
reason = "held stable while reg_ack is high; hclk takes it after u_ahb.u_ack_sync has passed the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.mbist_status"]
to = ["u_tap.status_held"]
reason = "held stable once done is set; tck takes it after u_tap.u_done_sync has passed done"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_chain[*].u_lockup.u_latch"]
reason = "scan_in is held by the tester outside shift, and in func and mbist scan_en keeps every SI unselected, so the RTL lockup latch passes it only to bank scan_in pins that nothing captures; in shift the tester times it against clk"

# POWER
# The bump feed points below are written by flow/attn_top/bumps.tcl into the top's power_sources.toml and
# copied here: each bump pad meets the M9 strap of its net at its two edges and its centre.
[power]
workload = "test=peak"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
sources.VDD = [
  ["M9", 53.767, 33.620],
  ["M9", 53.767, 42.620],
  ["M9", 53.767, 51.620],
  ["M9", 47.517, 33.620],
  ["M9", 47.517, 42.620],
  ["M9", 47.517, 51.620],
  ["M9", 41.267, 33.620],
  ["M9", 41.267, 42.620],
  ["M9", 41.267, 51.620],
  ["M9", 53.767, 133.620],
  ["M9", 53.767, 142.620],
  ["M9", 53.767, 151.620],
  ["M9", 47.517, 133.620],
  ["M9", 47.517, 142.620],
  ["M9", 47.517, 151.620],
  ["M9", 41.267, 133.620],
  ["M9", 41.267, 142.620],
  ["M9", 41.267, 151.620],
  ["M9", 53.767, 233.620],
  ["M9", 53.767, 242.620],
  ["M9", 53.767, 251.620],
  ["M9", 47.517, 233.620],
  ["M9", 47.517, 242.620],
  ["M9", 47.517, 251.620],
  ["M9", 41.267, 233.620],
  ["M9", 41.267, 242.620],
  ["M9", 41.267, 251.620],
  ["M9", 53.767, 333.620],
  ["M9", 53.767, 342.620],
  ["M9", 53.767, 351.620],
  ["M9", 47.517, 333.620],
  ["M9", 47.517, 342.620],
  ["M9", 47.517, 351.620],
  ["M9", 41.267, 333.620],
  ["M9", 41.267, 342.620],
  ["M9", 41.267, 351.620],
  ["M9", 103.767, 83.620],
  ["M9", 103.767, 92.620],
  ["M9", 103.767, 101.620],
  ["M9", 97.517, 83.620],
  ["M9", 97.517, 92.620],
  ["M9", 97.517, 101.620],
  ["M9", 91.267, 83.620],
  ["M9", 91.267, 92.620],
  ["M9", 91.267, 101.620],
  ["M9", 103.767, 183.620],
  ["M9", 103.767, 192.620],
  ["M9", 103.767, 201.620],
  ["M9", 97.517, 183.620],
  ["M9", 97.517, 192.620],
  ["M9", 97.517, 201.620],
  ["M9", 91.267, 183.620],
  ["M9", 91.267, 192.620],
  ["M9", 91.267, 201.620],
  ["M9", 103.767, 283.620],
  ["M9", 103.767, 292.620],
  ["M9", 103.767, 301.620],
  ["M9", 97.517, 283.620],
  ["M9", 97.517, 292.620],
  ["M9", 97.517, 301.620],
  ["M9", 91.267, 283.620],
  ["M9", 91.267, 292.620],
  ["M9", 91.267, 301.620],
  ["M9", 103.767, 383.620],
  ["M9", 103.767, 392.620],
  ["M9", 103.767, 401.620],
  ["M9", 97.517, 383.620],
  ["M9", 97.517, 392.620],
  ["M9", 97.517, 401.620],
  ["M9", 91.267, 383.620],
  ["M9", 91.267, 392.620],
  ["M9", 91.267, 401.620],
  ["M9", 153.767, 33.620],
  ["M9", 153.767, 42.620],
  ["M9", 153.767, 51.620],
  ["M9", 147.517, 33.620],
  ["M9", 147.517, 42.620],
  ["M9", 147.517, 51.620],
  ["M9", 141.267, 33.620],
  ["M9", 141.267, 42.620],
  ["M9", 141.267, 51.620],
  ["M9", 153.767, 133.620],
  ["M9", 153.767, 142.620],
  ["M9", 153.767, 151.620],
  ["M9", 147.517, 133.620],
  ["M9", 147.517, 142.620],
  ["M9", 147.517, 151.620],
  ["M9", 141.267, 133.620],
  ["M9", 141.267, 142.620],
  ["M9", 141.267, 151.620],
  ["M9", 153.767, 233.620],
  ["M9", 153.767, 242.620],
  ["M9", 153.767, 251.620],
  ["M9", 147.517, 233.620],
  ["M9", 147.517, 242.620],
  ["M9", 147.517, 251.620],
  ["M9", 141.267, 233.620],
  ["M9", 141.267, 242.620],
  ["M9", 141.267, 251.620],
  ["M9", 153.767, 333.620],
  ["M9", 153.767, 342.620],
  ["M9", 153.767, 351.620],
  ["M9", 147.517, 333.620],
  ["M9", 147.517, 342.620],
  ["M9", 147.517, 351.620],
  ["M9", 141.267, 333.620],
  ["M9", 141.267, 342.620],
  ["M9", 141.267, 351.620],
  ["M9", 203.767, 83.620],
  ["M9", 203.767, 92.620],
  ["M9", 203.767, 101.620],
  ["M9", 197.517, 83.620],
  ["M9", 197.517, 92.620],
  ["M9", 197.517, 101.620],
  ["M9", 191.267, 83.620],
  ["M9", 191.267, 92.620],
  ["M9", 191.267, 101.620],
  ["M9", 203.767, 183.620],
  ["M9", 203.767, 192.620],
  ["M9", 203.767, 201.620],
  ["M9", 197.517, 183.620],
  ["M9", 197.517, 192.620],
  ["M9", 197.517, 201.620],
  ["M9", 191.267, 183.620],
  ["M9", 191.267, 192.620],
  ["M9", 191.267, 201.620],
  ["M9", 203.767, 283.620],
  ["M9", 203.767, 292.620],
  ["M9", 203.767, 301.620],
  ["M9", 197.517, 283.620],
  ["M9", 197.517, 292.620],
  ["M9", 197.517, 301.620],
  ["M9", 191.267, 283.620],
  ["M9", 191.267, 292.620],
  ["M9", 191.267, 301.620],
  ["M9", 203.767, 383.620],
  ["M9", 203.767, 392.620],
  ["M9", 203.767, 401.620],
  ["M9", 197.517, 383.620],
  ["M9", 197.517, 392.620],
  ["M9", 197.517, 401.620],
  ["M9", 191.267, 383.620],
  ["M9", 191.267, 392.620],
  ["M9", 191.267, 401.620],
  ["M9", 253.767, 33.620],
  ["M9", 253.767, 42.620],
  ["M9", 253.767, 51.620],
  ["M9", 247.517, 33.620],
  ["M9", 247.517, 42.620],
  ["M9", 247.517, 51.620],
  ["M9", 241.267, 33.620],
  ["M9", 241.267, 42.620],
  ["M9", 241.267, 51.620],
  ["M9", 253.767, 133.620],
  ["M9", 253.767, 142.620],
  ["M9", 253.767, 151.620],
  ["M9", 247.517, 133.620],
  ["M9", 247.517, 142.620],
  ["M9", 247.517, 151.620],
  ["M9", 241.267, 133.620],
  ["M9", 241.267, 142.620],
  ["M9", 241.267, 151.620],
  ["M9", 253.767, 233.620],
  ["M9", 253.767, 242.620],
  ["M9", 253.767, 251.620],
  ["M9", 247.517, 233.620],
  ["M9", 247.517, 242.620],
  ["M9", 247.517, 251.620],
  ["M9", 241.267, 233.620],
  ["M9", 241.267, 242.620],
  ["M9", 241.267, 251.620],
  ["M9", 253.767, 333.620],
  ["M9", 253.767, 342.620],
  ["M9", 253.767, 351.620],
  ["M9", 247.517, 333.620],
  ["M9", 247.517, 342.620],
  ["M9", 247.517, 351.620],
  ["M9", 241.267, 333.620],
  ["M9", 241.267, 342.620],
  ["M9", 241.267, 351.620],
  ["M9", 303.767, 83.620],
  ["M9", 303.767, 92.620],
  ["M9", 303.767, 101.620],
  ["M9", 297.517, 83.620],
  ["M9", 297.517, 92.620],
  ["M9", 297.517, 101.620],
  ["M9", 291.267, 83.620],
  ["M9", 291.267, 92.620],
  ["M9", 291.267, 101.620],
  ["M9", 303.767, 183.620],
  ["M9", 303.767, 192.620],
  ["M9", 303.767, 201.620],
  ["M9", 297.517, 183.620],
  ["M9", 297.517, 192.620],
  ["M9", 297.517, 201.620],
  ["M9", 291.267, 183.620],
  ["M9", 291.267, 192.620],
  ["M9", 291.267, 201.620],
  ["M9", 303.767, 283.620],
  ["M9", 303.767, 292.620],
  ["M9", 303.767, 301.620],
  ["M9", 297.517, 283.620],
  ["M9", 297.517, 292.620],
  ["M9", 297.517, 301.620],
  ["M9", 291.267, 283.620],
  ["M9", 291.267, 292.620],
  ["M9", 291.267, 301.620],
  ["M9", 303.767, 383.620],
  ["M9", 303.767, 392.620],
  ["M9", 303.767, 401.620],
  ["M9", 297.517, 383.620],
  ["M9", 297.517, 392.620],
  ["M9", 297.517, 401.620],
  ["M9", 291.267, 383.620],
  ["M9", 291.267, 392.620],
  ["M9", 291.267, 401.620]
]
sources.VSS = [
  ["M9", 50.767, 83.620],
  ["M9", 50.767, 92.620],
  ["M9", 50.767, 101.620],
  ["M9", 44.517, 83.620],
  ["M9", 44.517, 92.620],
  ["M9", 44.517, 101.620],
  ["M9", 38.267, 83.620],
  ["M9", 38.267, 92.620],
  ["M9", 38.267, 101.620],
  ["M9", 50.767, 183.620],
  ["M9", 50.767, 192.620],
  ["M9", 50.767, 201.620],
  ["M9", 44.517, 183.620],
  ["M9", 44.517, 192.620],
  ["M9", 44.517, 201.620],
  ["M9", 38.267, 183.620],
  ["M9", 38.267, 192.620],
  ["M9", 38.267, 201.620],
  ["M9", 50.767, 283.620],
  ["M9", 50.767, 292.620],
  ["M9", 50.767, 301.620],
  ["M9", 44.517, 283.620],
  ["M9", 44.517, 292.620],
  ["M9", 44.517, 301.620],
  ["M9", 38.267, 283.620],
  ["M9", 38.267, 292.620],
  ["M9", 38.267, 301.620],
  ["M9", 50.767, 383.620],
  ["M9", 50.767, 392.620],
  ["M9", 50.767, 401.620],
  ["M9", 44.517, 383.620],
  ["M9", 44.517, 392.620],
  ["M9", 44.517, 401.620],
  ["M9", 38.267, 383.620],
  ["M9", 38.267, 392.620],
  ["M9", 38.267, 401.620],
  ["M9", 107.017, 33.620],
  ["M9", 107.017, 42.620],
  ["M9", 107.017, 51.620],
  ["M9", 100.767, 33.620],
  ["M9", 100.767, 42.620],
  ["M9", 100.767, 51.620],
  ["M9", 94.517, 33.620],
  ["M9", 94.517, 42.620],
  ["M9", 94.517, 51.620],
  ["M9", 88.267, 33.620],
  ["M9", 88.267, 42.620],
  ["M9", 88.267, 51.620],
  ["M9", 107.017, 133.620],
  ["M9", 107.017, 142.620],
  ["M9", 107.017, 151.620],
  ["M9", 100.767, 133.620],
  ["M9", 100.767, 142.620],
  ["M9", 100.767, 151.620],
  ["M9", 94.517, 133.620],
  ["M9", 94.517, 142.620],
  ["M9", 94.517, 151.620],
  ["M9", 88.267, 133.620],
  ["M9", 88.267, 142.620],
  ["M9", 88.267, 151.620],
  ["M9", 107.017, 233.620],
  ["M9", 107.017, 242.620],
  ["M9", 107.017, 251.620],
  ["M9", 100.767, 233.620],
  ["M9", 100.767, 242.620],
  ["M9", 100.767, 251.620],
  ["M9", 94.517, 233.620],
  ["M9", 94.517, 242.620],
  ["M9", 94.517, 251.620],
  ["M9", 88.267, 233.620],
  ["M9", 88.267, 242.620],
  ["M9", 88.267, 251.620],
  ["M9", 107.017, 333.620],
  ["M9", 107.017, 342.620],
  ["M9", 107.017, 351.620],
  ["M9", 100.767, 333.620],
  ["M9", 100.767, 342.620],
  ["M9", 100.767, 351.620],
  ["M9", 94.517, 333.620],
  ["M9", 94.517, 342.620],
  ["M9", 94.517, 351.620],
  ["M9", 88.267, 333.620],
  ["M9", 88.267, 342.620],
  ["M9", 88.267, 351.620],
  ["M9", 157.017, 83.620],
  ["M9", 157.017, 92.620],
  ["M9", 157.017, 101.620],
  ["M9", 150.767, 83.620],
  ["M9", 150.767, 92.620],
  ["M9", 150.767, 101.620],
  ["M9", 144.517, 83.620],
  ["M9", 144.517, 92.620],
  ["M9", 144.517, 101.620],
  ["M9", 138.267, 83.620],
  ["M9", 138.267, 92.620],
  ["M9", 138.267, 101.620],
  ["M9", 157.017, 183.620],
  ["M9", 157.017, 192.620],
  ["M9", 157.017, 201.620],
  ["M9", 150.767, 183.620],
  ["M9", 150.767, 192.620],
  ["M9", 150.767, 201.620],
  ["M9", 144.517, 183.620],
  ["M9", 144.517, 192.620],
  ["M9", 144.517, 201.620],
  ["M9", 138.267, 183.620],
  ["M9", 138.267, 192.620],
  ["M9", 138.267, 201.620],
  ["M9", 157.017, 283.620],
  ["M9", 157.017, 292.620],
  ["M9", 157.017, 301.620],
  ["M9", 150.767, 283.620],
  ["M9", 150.767, 292.620],
  ["M9", 150.767, 301.620],
  ["M9", 144.517, 283.620],
  ["M9", 144.517, 292.620],
  ["M9", 144.517, 301.620],
  ["M9", 138.267, 283.620],
  ["M9", 138.267, 292.620],
  ["M9", 138.267, 301.620],
  ["M9", 157.017, 383.620],
  ["M9", 157.017, 392.620],
  ["M9", 157.017, 401.620],
  ["M9", 150.767, 383.620],
  ["M9", 150.767, 392.620],
  ["M9", 150.767, 401.620],
  ["M9", 144.517, 383.620],
  ["M9", 144.517, 392.620],
  ["M9", 144.517, 401.620],
  ["M9", 138.267, 383.620],
  ["M9", 138.267, 392.620],
  ["M9", 138.267, 401.620],
  ["M9", 207.017, 33.620],
  ["M9", 207.017, 42.620],
  ["M9", 207.017, 51.620],
  ["M9", 200.767, 33.620],
  ["M9", 200.767, 42.620],
  ["M9", 200.767, 51.620],
  ["M9", 194.517, 33.620],
  ["M9", 194.517, 42.620],
  ["M9", 194.517, 51.620],
  ["M9", 188.267, 33.620],
  ["M9", 188.267, 42.620],
  ["M9", 188.267, 51.620],
  ["M9", 207.017, 133.620],
  ["M9", 207.017, 142.620],
  ["M9", 207.017, 151.620],
  ["M9", 200.767, 133.620],
  ["M9", 200.767, 142.620],
  ["M9", 200.767, 151.620],
  ["M9", 194.517, 133.620],
  ["M9", 194.517, 142.620],
  ["M9", 194.517, 151.620],
  ["M9", 188.267, 133.620],
  ["M9", 188.267, 142.620],
  ["M9", 188.267, 151.620],
  ["M9", 207.017, 233.620],
  ["M9", 207.017, 242.620],
  ["M9", 207.017, 251.620],
  ["M9", 200.767, 233.620],
  ["M9", 200.767, 242.620],
  ["M9", 200.767, 251.620],
  ["M9", 194.517, 233.620],
  ["M9", 194.517, 242.620],
  ["M9", 194.517, 251.620],
  ["M9", 188.267, 233.620],
  ["M9", 188.267, 242.620],
  ["M9", 188.267, 251.620],
  ["M9", 207.017, 333.620],
  ["M9", 207.017, 342.620],
  ["M9", 207.017, 351.620],
  ["M9", 200.767, 333.620],
  ["M9", 200.767, 342.620],
  ["M9", 200.767, 351.620],
  ["M9", 194.517, 333.620],
  ["M9", 194.517, 342.620],
  ["M9", 194.517, 351.620],
  ["M9", 188.267, 333.620],
  ["M9", 188.267, 342.620],
  ["M9", 188.267, 351.620],
  ["M9", 257.017, 83.620],
  ["M9", 257.017, 92.620],
  ["M9", 257.017, 101.620],
  ["M9", 250.767, 83.620],
  ["M9", 250.767, 92.620],
  ["M9", 250.767, 101.620],
  ["M9", 244.517, 83.620],
  ["M9", 244.517, 92.620],
  ["M9", 244.517, 101.620],
  ["M9", 238.267, 83.620],
  ["M9", 238.267, 92.620],
  ["M9", 238.267, 101.620],
  ["M9", 257.017, 183.620],
  ["M9", 257.017, 192.620],
  ["M9", 257.017, 201.620],
  ["M9", 250.767, 183.620],
  ["M9", 250.767, 192.620],
  ["M9", 250.767, 201.620],
  ["M9", 244.517, 183.620],
  ["M9", 244.517, 192.620],
  ["M9", 244.517, 201.620],
  ["M9", 238.267, 183.620],
  ["M9", 238.267, 192.620],
  ["M9", 238.267, 201.620],
  ["M9", 257.017, 283.620],
  ["M9", 257.017, 292.620],
  ["M9", 257.017, 301.620],
  ["M9", 250.767, 283.620],
  ["M9", 250.767, 292.620],
  ["M9", 250.767, 301.620],
  ["M9", 244.517, 283.620],
  ["M9", 244.517, 292.620],
  ["M9", 244.517, 301.620],
  ["M9", 238.267, 283.620],
  ["M9", 238.267, 292.620],
  ["M9", 238.267, 301.620],
  ["M9", 257.017, 383.620],
  ["M9", 257.017, 392.620],
  ["M9", 257.017, 401.620],
  ["M9", 250.767, 383.620],
  ["M9", 250.767, 392.620],
  ["M9", 250.767, 401.620],
  ["M9", 244.517, 383.620],
  ["M9", 244.517, 392.620],
  ["M9", 244.517, 401.620],
  ["M9", 238.267, 383.620],
  ["M9", 238.267, 392.620],
  ["M9", 238.267, 401.620],
  ["M9", 307.017, 33.620],
  ["M9", 307.017, 42.620],
  ["M9", 307.017, 51.620],
  ["M9", 300.767, 33.620],
  ["M9", 300.767, 42.620],
  ["M9", 300.767, 51.620],
  ["M9", 294.517, 33.620],
  ["M9", 294.517, 42.620],
  ["M9", 294.517, 51.620],
  ["M9", 288.267, 33.620],
  ["M9", 288.267, 42.620],
  ["M9", 288.267, 51.620],
  ["M9", 307.017, 133.620],
  ["M9", 307.017, 142.620],
  ["M9", 307.017, 151.620],
  ["M9", 300.767, 133.620],
  ["M9", 300.767, 142.620],
  ["M9", 300.767, 151.620],
  ["M9", 294.517, 133.620],
  ["M9", 294.517, 142.620],
  ["M9", 294.517, 151.620],
  ["M9", 288.267, 133.620],
  ["M9", 288.267, 142.620],
  ["M9", 288.267, 151.620],
  ["M9", 307.017, 233.620],
  ["M9", 307.017, 242.620],
  ["M9", 307.017, 251.620],
  ["M9", 300.767, 233.620],
  ["M9", 300.767, 242.620],
  ["M9", 300.767, 251.620],
  ["M9", 294.517, 233.620],
  ["M9", 294.517, 242.620],
  ["M9", 294.517, 251.620],
  ["M9", 288.267, 233.620],
  ["M9", 288.267, 242.620],
  ["M9", 288.267, 251.620],
  ["M9", 307.017, 333.620],
  ["M9", 307.017, 342.620],
  ["M9", 307.017, 351.620],
  ["M9", 300.767, 333.620],
  ["M9", 300.767, 342.620],
  ["M9", 300.767, 351.620],
  ["M9", 294.517, 333.620],
  ["M9", 294.517, 342.620],
  ["M9", 294.517, 351.620],
  ["M9", 288.267, 333.620],
  ["M9", 288.267, 342.620],
  ["M9", 288.267, 351.620]
]
