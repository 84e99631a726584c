# Sign-off configuration of the correlator with Doppler removal (revision B), flat block
include = "signoff/correlator_doppler.limits.toml"
design = "design_doppler.json"

[vars]
layout = "build/doppler/layout"
base = "build/layout"
synth = "build/doppler/synth"

[files]
synth = "$synth/correlator.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The base revision's outline, pins and pin order stay as they are
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision B is laid out on the base revision's floorplan and keeps its pins"

[[mode]]
name = "func"
sdc = ["flow/constraints/correlator_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/correlator_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Scan ports in functional mode carry no data. They are timed at the 40% of the period that the
# tester gets in shift mode, so that no endpoint is left unconstrained.
[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after placement"

[power]
workload = "test=workload"

# Settings from the ring to the core: request, acknowledge and copy request by synchronizers,
# the snapshot held still by the handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_settings_crossing.request", "u_ring_node.u_settings_crossing.acknowledge", "u_frame_control.u_settings_control.ready"]
reason = "four-phase handshake of the settings snapshot, and the core's request for a full copy"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_settings_crossing.snapshot"]
reason = "loaded only while the handshake is idle, captured on the synchronized request"

# Status from the core to the ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_status_crossing.request", "u_ring_node.u_status_crossing.acknowledge"]
reason = "four-phase handshake of the status snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_status_crossing.take_*"]
reason = "loaded only while the handshake is idle, captured on the synchronized request"

# Resets, released through a synchronizer in each domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released by reset_sync"

# The multipliers keep their partial sums as carry-save rows, which synthesis may encode otherwise
# while their sum stays the same, and the register-by-name comparison then reads the rows as
# different. The synthesized netlist is proved equal to the RTL by the equivalence check of the
# flow, and the final netlist equal to the synthesized one by the equiv check.
[[retimed]]
registers = ["u_accumulator.*", "u_inverse_fft.*", "u_steering.*", "u_power_detector.*", "u_cross_multiplier.*", "u_direct_engine.u_butterfly.*", "u_reflected_engine.u_butterfly.*"]
reason = "carry-save rows of the multipliers re-encoded by synthesis; proved by the equivalence checks"
