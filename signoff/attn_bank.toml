include = "signoff/attn_bank.limits.toml"
design = "designs/attn_bank.json"
patience = 2

[files]
synth = "build/flow/attn_bank/results/asap7/attn_bank/base/1_2_yosys.v"
odb = "build/flow/attn_bank/results/asap7/attn_bank/eco/6_final.odb"
gds = "build/flow/attn_bank/results/asap7/attn_bank/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/attn_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_bank_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/attn_bank_mbist.sdc"]

# PORT BUDGETS
# Every bank port is registered on both sides of the channel, so each side gets the top register's
# clock-to-Q and the wire across the channel.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# SCAN
[[allow]]
what = "latch"
names = ["chain*_lockup*"]
reason = "DLLx1 lockup latches that the scan stitch puts where a chain crosses between clock branches; each holds the shifted bit for the low half of the clock"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into chains in the layout"

# POWER
[power]
workload = "test=peak"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
