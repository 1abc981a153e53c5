# soria-mdr release 1.1 sign-off: the saturation status as an ECO on the release 1.0 database
include = "signoff/soria_mdr.limits.toml"
design = "build/eco/src/design.json"
patience = 4

[vars]
layout = "build/eco/flow"
release = "build/flow"

[files]
synth = "$layout/orfs/results/asap7/soria_mdr/base/1_2_yosys.v"
odb = "$layout/6_final.odb"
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
[frozen]
start = "$release/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
