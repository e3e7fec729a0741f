# Release 1.2, the compact derivative: release 1.1's function laid out again from synthesis on a smaller
# outline. rxv_compact.power.toml holds the feed points under the assumed bumps, from make compact-power-sources.
include = ["signoff/rxv_compact.limits.toml", "signoff/rxv_compact.power.toml"]
name = "rxv_compact"
design = "build/compact-src/design.json"
patience = 4

[files]
synth = "build/compact/flow/results/asap7/rxv/base/1_2_yosys.v"
odb = "build/compact/flow/results/asap7/rxv/eco/6_final.odb"
gds = "build/compact/flow/results/asap7/rxv/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rxv_func.sdc"]

# Sign-off holds scan_en and scan_mode at 1 here, which the flow's own shift constraints leave free.
[[mode]]
name = "shift"
sdc = ["constraints/rxv_shift.sdc"]
vars = { SCAN_CASE = "1" }

# Scan ports have no functional budget in the specification. Half a period keeps them off the
# functional paths, which they never join with scan_en low.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pt_n", "rst_reg_n"]
modes = ["func"]
reason = "outside pins, each taken in by two-flop reset synchronizers of the domains it resets"

[[crossing]]
scheme = "static"
from = ["scan_en", "scan_mode"]
reason = "test pins, held at 0 in functional use and at 1 while chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_q", "u_reg_bridge.acknowledge_q"]
reason = "register bridge request and acknowledge levels, each through a sync_2ff of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.operation_q", "u_reg_bridge.index_q", "u_reg_bridge.read_data_q"]
reason = "register operation, counter index and read data, held stable while the handshake is in flight"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "the only writable registers are the counters, which any write clears, so the write data is not used"

[[allow]]
what = "constant_output"
names = ["desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]"]
reason = "spare descriptor bits, specified as zero"

# FAULTS
[[fault]]
patch = "tests/cases/withdrawn_macro.patch"
command = "make -s -f flow/rxv.mk flow-withdrawn"
says = "withdrawn macro referenced"
