include = "signoff/obb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/obb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/obb_shift.sdc"]

# scan ports in operation, against the core clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# every clocked port during shift and capture, against the test clock
[[timing.port]]
name = ["agg_*", "dma_*", "apb_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and are stitched into chains after placement, and clock gates added by synthesis take scan_en on their test pins"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both reset pins are asynchronous and enter every domain that they reset through a synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config_cdc.request_toggle", "u_control.u_status_cdc.acknowledge_toggle"]
stages = 3
reason = "request toggle into the core and acknowledge toggle back into it, three stages at the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config_cdc.acknowledge_toggle", "u_control.u_status_cdc.request_toggle"]
stages = 2
reason = "acknowledge toggle and request toggle into the apb domain, two stages at the apb clock"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_config_cdc.held_word", "u_control.u_status_cdc.held_word"]
reason = "held words, captured through a clock gate that the synchronized request opens"
