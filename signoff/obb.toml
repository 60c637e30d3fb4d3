include = "signoff/obb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/7_eco.odb"
gds = "build/flow/7_eco.gds"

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

# peak workload power: the measuring window of the workload run, with each macro's
# budget averaged over the twelve macros (four accessed at 4 mW, eight idle at
# 0.3 mW) added on top of its liberty figure, which covers the larger of the two
[power]
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"
macro_mw.fakeram7_64x256 = 1.53
# feed points: the v8 vias of each rail inside its own pads, as written by flow/ir.tcl
sources.VDD = [["M9", 42.436, 24.336], ["M9", 42.436, 18.576], ["M9", 42.436, 12.816], ["M9", 36.676, 24.336], ["M9", 36.676, 18.576], ["M9", 36.676, 12.816], ["M9", 30.916, 24.336], ["M9", 30.916, 18.576], ["M9", 30.916, 12.816], ["M9", 140.356, 24.336], ["M9", 140.356, 18.576], ["M9", 140.356, 12.816], ["M9", 134.596, 24.336], ["M9", 134.596, 18.576], ["M9", 134.596, 12.816], ["M9", 128.836, 24.336], ["M9", 128.836, 18.576], ["M9", 128.836, 12.816], ["M9", 244.036, 24.336], ["M9", 244.036, 18.576], ["M9", 244.036, 12.816], ["M9", 238.276, 24.336], ["M9", 238.276, 18.576], ["M9", 238.276, 12.816], ["M9", 232.516, 24.336], ["M9", 232.516, 18.576], ["M9", 232.516, 12.816], ["M9", 65.476, 76.176], ["M9", 65.476, 70.416], ["M9", 65.476, 64.656], ["M9", 65.476, 58.896], ["M9", 59.716, 76.176], ["M9", 59.716, 70.416], ["M9", 59.716, 64.656], ["M9", 59.716, 58.896], ["M9", 53.956, 76.176], ["M9", 53.956, 70.416], ["M9", 53.956, 64.656], ["M9", 53.956, 58.896], ["M9", 169.156, 76.176], ["M9", 169.156, 70.416], ["M9", 169.156, 64.656], ["M9", 169.156, 58.896], ["M9", 163.396, 76.176], ["M9", 163.396, 70.416], ["M9", 163.396, 64.656], ["M9", 163.396, 58.896], ["M9", 157.636, 76.176], ["M9", 157.636, 70.416], ["M9", 157.636, 64.656], ["M9", 157.636, 58.896], ["M9", 267.076, 76.176], ["M9", 267.076, 70.416], ["M9", 267.076, 64.656], ["M9", 267.076, 58.896], ["M9", 261.316, 76.176], ["M9", 261.316, 70.416], ["M9", 261.316, 64.656], ["M9", 261.316, 58.896], ["M9", 255.556, 76.176], ["M9", 255.556, 70.416], ["M9", 255.556, 64.656], ["M9", 255.556, 58.896], ["M9", 42.436, 122.256], ["M9", 42.436, 116.496], ["M9", 42.436, 110.736], ["M9", 36.676, 122.256], ["M9", 36.676, 116.496], ["M9", 36.676, 110.736], ["M9", 30.916, 122.256], ["M9", 30.916, 116.496], ["M9", 30.916, 110.736], ["M9", 140.356, 122.256], ["M9", 140.356, 116.496], ["M9", 140.356, 110.736], ["M9", 134.596, 122.256], ["M9", 134.596, 116.496], ["M9", 134.596, 110.736], ["M9", 128.836, 122.256], ["M9", 128.836, 116.496], ["M9", 128.836, 110.736], ["M9", 244.036, 122.256], ["M9", 244.036, 116.496], ["M9", 244.036, 110.736], ["M9", 238.276, 122.256], ["M9", 238.276, 116.496], ["M9", 238.276, 110.736], ["M9", 232.516, 122.256], ["M9", 232.516, 116.496], ["M9", 232.516, 110.736], ["M9", 65.476, 174.096], ["M9", 65.476, 168.336], ["M9", 65.476, 162.576], ["M9", 59.716, 174.096], ["M9", 59.716, 168.336], ["M9", 59.716, 162.576], ["M9", 53.956, 174.096], ["M9", 53.956, 168.336], ["M9", 53.956, 162.576], ["M9", 169.156, 174.096], ["M9", 169.156, 168.336], ["M9", 169.156, 162.576], ["M9", 163.396, 174.096], ["M9", 163.396, 168.336], ["M9", 163.396, 162.576], ["M9", 157.636, 174.096], ["M9", 157.636, 168.336], ["M9", 157.636, 162.576], ["M9", 267.076, 174.096], ["M9", 267.076, 168.336], ["M9", 267.076, 162.576], ["M9", 261.316, 174.096], ["M9", 261.316, 168.336], ["M9", 261.316, 162.576], ["M9", 255.556, 174.096], ["M9", 255.556, 168.336], ["M9", 255.556, 162.576]]
sources.VSS = [["M9", 91.396, 21.456], ["M9", 91.396, 15.696], ["M9", 91.396, 9.936], ["M9", 85.636, 21.456], ["M9", 85.636, 15.696], ["M9", 85.636, 9.936], ["M9", 79.876, 21.456], ["M9", 79.876, 15.696], ["M9", 79.876, 9.936], ["M9", 195.076, 21.456], ["M9", 195.076, 15.696], ["M9", 195.076, 9.936], ["M9", 189.316, 21.456], ["M9", 189.316, 15.696], ["M9", 189.316, 9.936], ["M9", 183.556, 21.456], ["M9", 183.556, 15.696], ["M9", 183.556, 9.936], ["M9", 177.796, 21.456], ["M9", 177.796, 15.696], ["M9", 177.796, 9.936], ["M9", 292.996, 21.456], ["M9", 292.996, 15.696], ["M9", 292.996, 9.936], ["M9", 287.236, 21.456], ["M9", 287.236, 15.696], ["M9", 287.236, 9.936], ["M9", 281.476, 21.456], ["M9", 281.476, 15.696], ["M9", 281.476, 9.936], ["M9", 16.516, 73.296], ["M9", 16.516, 67.536], ["M9", 16.516, 61.776], ["M9", 10.756, 73.296], ["M9", 10.756, 67.536], ["M9", 10.756, 61.776], ["M9", 4.996, 73.296], ["M9", 4.996, 67.536], ["M9", 4.996, 61.776], ["M9", 114.436, 73.296], ["M9", 114.436, 67.536], ["M9", 114.436, 61.776], ["M9", 108.676, 73.296], ["M9", 108.676, 67.536], ["M9", 108.676, 61.776], ["M9", 102.916, 73.296], ["M9", 102.916, 67.536], ["M9", 102.916, 61.776], ["M9", 218.116, 73.296], ["M9", 218.116, 67.536], ["M9", 218.116, 61.776], ["M9", 212.356, 73.296], ["M9", 212.356, 67.536], ["M9", 212.356, 61.776], ["M9", 206.596, 73.296], ["M9", 206.596, 67.536], ["M9", 206.596, 61.776], ["M9", 91.396, 125.136], ["M9", 91.396, 119.376], ["M9", 91.396, 113.616], ["M9", 85.636, 125.136], ["M9", 85.636, 119.376], ["M9", 85.636, 113.616], ["M9", 79.876, 125.136], ["M9", 79.876, 119.376], ["M9", 79.876, 113.616], ["M9", 195.076, 125.136], ["M9", 195.076, 119.376], ["M9", 195.076, 113.616], ["M9", 189.316, 125.136], ["M9", 189.316, 119.376], ["M9", 189.316, 113.616], ["M9", 183.556, 125.136], ["M9", 183.556, 119.376], ["M9", 183.556, 113.616], ["M9", 177.796, 125.136], ["M9", 177.796, 119.376], ["M9", 177.796, 113.616], ["M9", 292.996, 125.136], ["M9", 292.996, 119.376], ["M9", 292.996, 113.616], ["M9", 287.236, 125.136], ["M9", 287.236, 119.376], ["M9", 287.236, 113.616], ["M9", 281.476, 125.136], ["M9", 281.476, 119.376], ["M9", 281.476, 113.616], ["M9", 16.516, 171.216], ["M9", 16.516, 165.456], ["M9", 16.516, 159.696], ["M9", 10.756, 171.216], ["M9", 10.756, 165.456], ["M9", 10.756, 159.696], ["M9", 4.996, 171.216], ["M9", 4.996, 165.456], ["M9", 4.996, 159.696], ["M9", 114.436, 171.216], ["M9", 114.436, 165.456], ["M9", 114.436, 159.696], ["M9", 108.676, 171.216], ["M9", 108.676, 165.456], ["M9", 108.676, 159.696], ["M9", 102.916, 171.216], ["M9", 102.916, 165.456], ["M9", 102.916, 159.696], ["M9", 218.116, 171.216], ["M9", 218.116, 165.456], ["M9", 218.116, 159.696], ["M9", 212.356, 171.216], ["M9", 212.356, 165.456], ["M9", 212.356, 159.696], ["M9", 206.596, 171.216], ["M9", 206.596, 165.456], ["M9", 206.596, 159.696]]

# structure
[[allow]]
what = "unread_input"
names = ["apb_prot"]
reason = "the APB4 protection attributes select nothing in this register block, and the port keeps the bus complete"

[[allow]]
what = "constant_output"
names = ["dma_addr[0]", "dma_addr[1]", "dma_addr[2]", "dma_addr[3]", "dma_addr[4]", "dma_len[0]", "dma_len[1]", "dma_len[2]", "dma_len[3]", "dma_len[4]"]
reason = "every request starts on a 32-byte boundary and is a multiple of 32 bytes long, so the low five bits of the address and the length are zero"
