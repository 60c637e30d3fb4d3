# what every configuration shares: modes, ports, macros, scan, crossings, power and
# structure. signoff/obb.toml judges the hold stage's database, signoff/obb_ports.toml
# the port eco's, both on release 1.2's rtl; signoff/obb_func.toml judges the
# functional eco's database on the patched rtl.
include = "signoff/obb.limits.toml"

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
sources.VDD = [["M9", 53.956, 24.336], ["M9", 53.956, 18.576], ["M9", 53.956, 12.816], ["M9", 48.196, 24.336], ["M9", 48.196, 18.576], ["M9", 48.196, 12.816], ["M9", 42.436, 24.336], ["M9", 42.436, 18.576], ["M9", 42.436, 12.816], ["M9", 151.876, 24.336], ["M9", 151.876, 18.576], ["M9", 151.876, 12.816], ["M9", 146.116, 24.336], ["M9", 146.116, 18.576], ["M9", 146.116, 12.816], ["M9", 140.356, 24.336], ["M9", 140.356, 18.576], ["M9", 140.356, 12.816], ["M9", 255.556, 24.336], ["M9", 255.556, 18.576], ["M9", 255.556, 12.816], ["M9", 249.796, 24.336], ["M9", 249.796, 18.576], ["M9", 249.796, 12.816], ["M9", 244.036, 24.336], ["M9", 244.036, 18.576], ["M9", 244.036, 12.816], ["M9", 238.276, 24.336], ["M9", 238.276, 18.576], ["M9", 238.276, 12.816], ["M9", 76.996, 70.416], ["M9", 76.996, 64.656], ["M9", 76.996, 58.896], ["M9", 71.236, 70.416], ["M9", 71.236, 64.656], ["M9", 71.236, 58.896], ["M9", 65.476, 70.416], ["M9", 65.476, 64.656], ["M9", 65.476, 58.896], ["M9", 180.676, 70.416], ["M9", 180.676, 64.656], ["M9", 180.676, 58.896], ["M9", 174.916, 70.416], ["M9", 174.916, 64.656], ["M9", 174.916, 58.896], ["M9", 169.156, 70.416], ["M9", 169.156, 64.656], ["M9", 169.156, 58.896], ["M9", 163.396, 70.416], ["M9", 163.396, 64.656], ["M9", 163.396, 58.896], ["M9", 278.596, 70.416], ["M9", 278.596, 64.656], ["M9", 278.596, 58.896], ["M9", 272.836, 70.416], ["M9", 272.836, 64.656], ["M9", 272.836, 58.896], ["M9", 267.076, 70.416], ["M9", 267.076, 64.656], ["M9", 267.076, 58.896], ["M9", 53.956, 122.256], ["M9", 53.956, 116.496], ["M9", 53.956, 110.736], ["M9", 48.196, 122.256], ["M9", 48.196, 116.496], ["M9", 48.196, 110.736], ["M9", 42.436, 122.256], ["M9", 42.436, 116.496], ["M9", 42.436, 110.736], ["M9", 151.876, 122.256], ["M9", 151.876, 116.496], ["M9", 151.876, 110.736], ["M9", 146.116, 122.256], ["M9", 146.116, 116.496], ["M9", 146.116, 110.736], ["M9", 140.356, 122.256], ["M9", 140.356, 116.496], ["M9", 140.356, 110.736], ["M9", 255.556, 122.256], ["M9", 255.556, 116.496], ["M9", 255.556, 110.736], ["M9", 249.796, 122.256], ["M9", 249.796, 116.496], ["M9", 249.796, 110.736], ["M9", 244.036, 122.256], ["M9", 244.036, 116.496], ["M9", 244.036, 110.736], ["M9", 238.276, 122.256], ["M9", 238.276, 116.496], ["M9", 238.276, 110.736], ["M9", 76.996, 174.096], ["M9", 76.996, 168.336], ["M9", 76.996, 162.576], ["M9", 71.236, 174.096], ["M9", 71.236, 168.336], ["M9", 71.236, 162.576], ["M9", 65.476, 174.096], ["M9", 65.476, 168.336], ["M9", 65.476, 162.576], ["M9", 180.676, 174.096], ["M9", 180.676, 168.336], ["M9", 180.676, 162.576], ["M9", 174.916, 174.096], ["M9", 174.916, 168.336], ["M9", 174.916, 162.576], ["M9", 169.156, 174.096], ["M9", 169.156, 168.336], ["M9", 169.156, 162.576], ["M9", 163.396, 174.096], ["M9", 163.396, 168.336], ["M9", 163.396, 162.576], ["M9", 278.596, 174.096], ["M9", 278.596, 168.336], ["M9", 278.596, 162.576], ["M9", 272.836, 174.096], ["M9", 272.836, 168.336], ["M9", 272.836, 162.576], ["M9", 267.076, 174.096], ["M9", 267.076, 168.336], ["M9", 267.076, 162.576]]
sources.VSS = [["M9", 102.916, 21.456], ["M9", 102.916, 15.696], ["M9", 102.916, 9.936], ["M9", 97.156, 21.456], ["M9", 97.156, 15.696], ["M9", 97.156, 9.936], ["M9", 91.396, 21.456], ["M9", 91.396, 15.696], ["M9", 91.396, 9.936], ["M9", 200.836, 21.456], ["M9", 200.836, 15.696], ["M9", 200.836, 9.936], ["M9", 195.076, 21.456], ["M9", 195.076, 15.696], ["M9", 195.076, 9.936], ["M9", 189.316, 21.456], ["M9", 189.316, 15.696], ["M9", 189.316, 9.936], ["M9", 28.036, 73.296], ["M9", 28.036, 67.536], ["M9", 28.036, 61.776], ["M9", 22.276, 73.296], ["M9", 22.276, 67.536], ["M9", 22.276, 61.776], ["M9", 16.516, 73.296], ["M9", 16.516, 67.536], ["M9", 16.516, 61.776], ["M9", 125.956, 73.296], ["M9", 125.956, 67.536], ["M9", 125.956, 61.776], ["M9", 120.196, 73.296], ["M9", 120.196, 67.536], ["M9", 120.196, 61.776], ["M9", 114.436, 73.296], ["M9", 114.436, 67.536], ["M9", 114.436, 61.776], ["M9", 229.636, 73.296], ["M9", 229.636, 67.536], ["M9", 229.636, 61.776], ["M9", 223.876, 73.296], ["M9", 223.876, 67.536], ["M9", 223.876, 61.776], ["M9", 218.116, 73.296], ["M9", 218.116, 67.536], ["M9", 218.116, 61.776], ["M9", 102.916, 125.136], ["M9", 102.916, 119.376], ["M9", 102.916, 113.616], ["M9", 102.916, 107.856], ["M9", 97.156, 125.136], ["M9", 97.156, 119.376], ["M9", 97.156, 113.616], ["M9", 97.156, 107.856], ["M9", 91.396, 125.136], ["M9", 91.396, 119.376], ["M9", 91.396, 113.616], ["M9", 91.396, 107.856], ["M9", 200.836, 125.136], ["M9", 200.836, 119.376], ["M9", 200.836, 113.616], ["M9", 200.836, 107.856], ["M9", 195.076, 125.136], ["M9", 195.076, 119.376], ["M9", 195.076, 113.616], ["M9", 195.076, 107.856], ["M9", 189.316, 125.136], ["M9", 189.316, 119.376], ["M9", 189.316, 113.616], ["M9", 189.316, 107.856], ["M9", 28.036, 171.216], ["M9", 28.036, 165.456], ["M9", 28.036, 159.696], ["M9", 22.276, 171.216], ["M9", 22.276, 165.456], ["M9", 22.276, 159.696], ["M9", 16.516, 171.216], ["M9", 16.516, 165.456], ["M9", 16.516, 159.696], ["M9", 125.956, 171.216], ["M9", 125.956, 165.456], ["M9", 125.956, 159.696], ["M9", 120.196, 171.216], ["M9", 120.196, 165.456], ["M9", 120.196, 159.696], ["M9", 114.436, 171.216], ["M9", 114.436, 165.456], ["M9", 114.436, 159.696], ["M9", 229.636, 171.216], ["M9", 229.636, 165.456], ["M9", 229.636, 159.696], ["M9", 223.876, 171.216], ["M9", 223.876, 165.456], ["M9", 223.876, 159.696], ["M9", 218.116, 171.216], ["M9", 218.116, 165.456], ["M9", 218.116, 159.696]]

# structure
[[allow]]
what = "unread_input"
names = ["apb_prot"]
reason = "the APB4 protection attributes select nothing in this register block, and the port keeps the bus complete"

[[allow]]
what = "constant_output"
names = ["dma_addr[0]", "dma_addr[1]", "dma_addr[2]", "dma_addr[3]", "dma_addr[4]", "dma_len[0]", "dma_len[1]", "dma_len[2]", "dma_len[3]", "dma_len[4]"]
reason = "every request starts on a 32-byte boundary and is a multiple of 32 bytes long, so the low five bits of the address and the length are zero"
