# soria-mdr release 1.1 sign-off: the saturation status as an ECO on the release 1.0 database
include = "signoff/soria_mdr.limits.toml"
design = "build/eco/src/design.json"
patience = 4

[vars]
layout = "build/eco/flow"
release = "build/flow"
# the database under sign-off; the rtl check's stand-in (README, "Release 1.1") runs that check
# alone on the resynthesized netlist's database with -D final=...
final = "build/eco/flow/6_final.odb"

[files]
synth = "$layout/orfs/results/asap7/soria_mdr/base/1_2_yosys.v"
odb = "$final"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the nine chains stitched after placement, and the ECO's new flops spliced into them; the RTL ties scan_out low"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1"]
modes = ["func"]
reason = "rst_n is asynchronous and enters its two-flop synchronizer in clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hrst_sync.stage1"]
modes = ["func"]
reason = "hresetn is asynchronous and enters its two-flop synchronizer in hclk"

[[crossing]]
scheme = "reset"
from = ["u_hrst_sync.q"]
modes = ["func"]
reason = "the synchronized hclk reset resets the bridge's clk half through a second synchronizer in clk"

# bus bridge between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_toggle", "u_ahb_slave.ack_toggle", "u_registers.irq"]
reason = "request and acknowledge toggles of the bridge, and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.address_word", "u_ahb_slave.address_write", "u_ahb_slave.write_data"]
reason = "held stable in hclk while the request toggle differs; clk captures them when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.answer_data", "u_ahb_slave.answer_error"]
reason = "held stable in clk while the acknowledge toggle differs; hclk takes them when the synchronized toggle changes"

# structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave tells transfers from idle and busy cycles by htrans[1] alone: NONSEQ and SEQ are both transfers"

# the release 1.0 final database is the start; pins, outline, placement and clock tree stay
# The fillers are removed for the new cells and the release's finish step fills the rows again.
# The check leaves fill out of the placement it compares, so they need no entry here: one
# named for them matched no change and failed (run r13).
[frozen]
start = "$release/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the gates listed after them drove only the old next state of irq and response_rdata[4] and are removed by the ECO's sweep (build/eco/flow/eco_removed.txt); the nine registers added to the clock tree are release 1.1's new flops (the patch's synthesized difference), each hung on the nearest leaf of its own clock root"
except = [
    # gates swept with the old cones of irq and response_rdata[4]
    "_130200_",
    "_130203_",
    "_130205_",
    "_130206_",
    "_130207_",
    "_130208_",
    "_130209_",
    "_130211_",
    "_130213_",
    "_130214_",
    "_130215_",
    "_130216_",
    "_130217_",
    "_130218_",
    "_130219_",
    "_130220_",
    "_130221_",
    "_130222_",
    "_130223_",
    "_130224_",
    "_130225_",
    "_130226_",
    "_130227_",
    "_130228_",
    "_130229_",
    "_130230_",
    "_130231_",
    "_130232_",
    "_130233_",
    "_130234_",
    "_130235_",
    "_130236_",
    "_130237_",
    "_130238_",
    "_130239_",
    "_144045_",
    "_144046_",
    "_144047_",
    # new sinks of the clock tree
    "u_registers.irq_enable[4]$_SDFFE_PN0P_",
    "u_registers.irq_status[4]$_SDFF_PN0_",
    "u_sequencer.run_clipped$_SDFFE_PP0P_",
    "u_tone.residual_im_clipped$_DFFE_PP_",
    "u_tone.residual_re_clipped$_DFFE_PP_",
    "u_transform.clip$_DFF_P_",
    "u_transform.lower_clipped[1]$_DFF_P_",
    "u_transform.lower_clipped[2]$_DFF_P_",
    "u_transform.u_multiplier.clipped$_DFF_P_",
]

# Bounds on the frozen figures, from the patch's synthesized difference (runs/r13_eco.rst)
# The cones of the nine new and two changed registers hold 1,182 cells of the resynthesized
# netlist; buffers for the release outputs under 60 ps of slack and the repair of new nets may
# add a tenth more.
[[goal]]
figure = "cells_added"
max = 1300

# the sweep removes exactly the 38 gates that drove only the old next state of the two registers
[[goal]]
figure = "cells_removed"
max = 38

[[goal]]
figure = "cells_moved"
max = 0

# threshold-voltage swaps on the six register-read paths that the release passed by 6.8 to
# 14.3 ps, twelve cells each, which the ECO's new loads and wires can slow
[[goal]]
figure = "cells_resized"
max = 72

# the release nets that the route step takes up again: in run r15's placed database 414 that
# reach a new cell or lost a pin to a swept gate (the 326 release outputs that the cones read,
# clock and scan-enable leaves, scan links) and 4,073 with an M1 or M2 guide over a new cell,
# 4,487 in all; r13's router moved 94 neighbours more than it was given, and a fifth is allowed
[[goal]]
figure = "nets_rerouted"
max = 5400
