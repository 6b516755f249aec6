include = "signoff/ftrg.limits.toml"
design = "design.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/ftrg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ftrg_shift.sdc"]

# Workload power at the typical corner, 10% below release 1.0's 88.93 mW
[[goal]]
figure = "power_mw"
max = 80.0

# Word-aligned registers
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "every register is a 32-bit word, so the APB byte address bits 1:0 are ignored, as the interface states"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after synthesis, and the RTL drives scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset enters only the first stage of its own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode selects the reset ports in place of the synchronizer outputs, so that shifting never pulses a reset"

# Bridge toggles and reset levels
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle", "u_apb.apb_reset_level"]
reason = "request toggle and APB reset level, each through a synchronizer in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge_toggle", "u_core_reset.third_stage"]
reason = "acknowledge toggle and core reset level, each through a synchronizer in the APB domain"

# Bridge payload
[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_write_data"]
gated_by = ["u_regs.u_request_sync.*"]
reason = "held from the request toggle until the acknowledge returns, and read only after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_read_data"]
gated_by = ["u_apb.u_acknowledge_sync.*"]
reason = "held from the acknowledge toggle until the next request, and read only after the synchronized toggle changes"

# Supply feed points, where the chip's TopMetal2 straps cross the TopMetal1 straps of their net
[power]
sources.VDD = [
  ["TopMetal1", 61.48, 100.0], ["TopMetal1", 137.08, 100.0], ["TopMetal1", 212.68, 100.0], ["TopMetal1", 288.28, 100.0], ["TopMetal1", 363.88, 100.0], ["TopMetal1", 439.48, 100.0], ["TopMetal1", 515.08, 100.0], ["TopMetal1", 590.68, 100.0], ["TopMetal1", 666.28, 100.0], ["TopMetal1", 741.88, 100.0], ["TopMetal1", 817.48, 100.0], ["TopMetal1", 893.08, 100.0], ["TopMetal1", 968.68, 100.0], ["TopMetal1", 1044.28, 100.0], ["TopMetal1", 1119.88, 100.0], ["TopMetal1", 1195.48, 100.0], ["TopMetal1", 1271.08, 100.0],
  ["TopMetal1", 61.48, 300.0], ["TopMetal1", 137.08, 300.0], ["TopMetal1", 212.68, 300.0], ["TopMetal1", 288.28, 300.0], ["TopMetal1", 363.88, 300.0], ["TopMetal1", 439.48, 300.0], ["TopMetal1", 515.08, 300.0], ["TopMetal1", 590.68, 300.0], ["TopMetal1", 666.28, 300.0], ["TopMetal1", 741.88, 300.0], ["TopMetal1", 817.48, 300.0], ["TopMetal1", 893.08, 300.0], ["TopMetal1", 968.68, 300.0], ["TopMetal1", 1044.28, 300.0], ["TopMetal1", 1119.88, 300.0], ["TopMetal1", 1195.48, 300.0], ["TopMetal1", 1271.08, 300.0],
  ["TopMetal1", 61.48, 500.0], ["TopMetal1", 137.08, 500.0], ["TopMetal1", 212.68, 500.0], ["TopMetal1", 288.28, 500.0], ["TopMetal1", 363.88, 500.0], ["TopMetal1", 439.48, 500.0], ["TopMetal1", 515.08, 500.0], ["TopMetal1", 590.68, 500.0], ["TopMetal1", 666.28, 500.0], ["TopMetal1", 741.88, 500.0], ["TopMetal1", 817.48, 500.0], ["TopMetal1", 893.08, 500.0], ["TopMetal1", 968.68, 500.0], ["TopMetal1", 1044.28, 500.0], ["TopMetal1", 1119.88, 500.0], ["TopMetal1", 1195.48, 500.0], ["TopMetal1", 1271.08, 500.0],
  ["TopMetal1", 61.48, 700.0], ["TopMetal1", 137.08, 700.0], ["TopMetal1", 212.68, 700.0], ["TopMetal1", 288.28, 700.0], ["TopMetal1", 363.88, 700.0], ["TopMetal1", 439.48, 700.0], ["TopMetal1", 515.08, 700.0], ["TopMetal1", 590.68, 700.0], ["TopMetal1", 666.28, 700.0], ["TopMetal1", 741.88, 700.0], ["TopMetal1", 817.48, 700.0], ["TopMetal1", 893.08, 700.0], ["TopMetal1", 968.68, 700.0], ["TopMetal1", 1044.28, 700.0], ["TopMetal1", 1119.88, 700.0], ["TopMetal1", 1195.48, 700.0], ["TopMetal1", 1271.08, 700.0],
  ["TopMetal1", 61.48, 900.0], ["TopMetal1", 137.08, 900.0], ["TopMetal1", 212.68, 900.0], ["TopMetal1", 288.28, 900.0], ["TopMetal1", 363.88, 900.0], ["TopMetal1", 439.48, 900.0], ["TopMetal1", 515.08, 900.0], ["TopMetal1", 590.68, 900.0], ["TopMetal1", 666.28, 900.0], ["TopMetal1", 741.88, 900.0], ["TopMetal1", 817.48, 900.0], ["TopMetal1", 893.08, 900.0], ["TopMetal1", 968.68, 900.0], ["TopMetal1", 1044.28, 900.0], ["TopMetal1", 1119.88, 900.0], ["TopMetal1", 1195.48, 900.0], ["TopMetal1", 1271.08, 900.0],
  ["TopMetal1", 61.48, 1100.0], ["TopMetal1", 137.08, 1100.0], ["TopMetal1", 212.68, 1100.0], ["TopMetal1", 288.28, 1100.0], ["TopMetal1", 363.88, 1100.0], ["TopMetal1", 439.48, 1100.0], ["TopMetal1", 515.08, 1100.0], ["TopMetal1", 590.68, 1100.0], ["TopMetal1", 666.28, 1100.0], ["TopMetal1", 741.88, 1100.0], ["TopMetal1", 817.48, 1100.0], ["TopMetal1", 893.08, 1100.0], ["TopMetal1", 968.68, 1100.0], ["TopMetal1", 1044.28, 1100.0], ["TopMetal1", 1119.88, 1100.0], ["TopMetal1", 1195.48, 1100.0], ["TopMetal1", 1271.08, 1100.0],
  ["TopMetal1", 61.48, 1300.0], ["TopMetal1", 137.08, 1300.0], ["TopMetal1", 212.68, 1300.0], ["TopMetal1", 288.28, 1300.0], ["TopMetal1", 363.88, 1300.0], ["TopMetal1", 439.48, 1300.0], ["TopMetal1", 515.08, 1300.0], ["TopMetal1", 590.68, 1300.0], ["TopMetal1", 666.28, 1300.0], ["TopMetal1", 741.88, 1300.0], ["TopMetal1", 817.48, 1300.0], ["TopMetal1", 893.08, 1300.0], ["TopMetal1", 968.68, 1300.0], ["TopMetal1", 1044.28, 1300.0], ["TopMetal1", 1119.88, 1300.0], ["TopMetal1", 1195.48, 1300.0], ["TopMetal1", 1271.08, 1300.0],
  ["TopMetal1", 61.48, 1500.0], ["TopMetal1", 137.08, 1500.0], ["TopMetal1", 212.68, 1500.0], ["TopMetal1", 288.28, 1500.0], ["TopMetal1", 363.88, 1500.0], ["TopMetal1", 439.48, 1500.0], ["TopMetal1", 515.08, 1500.0], ["TopMetal1", 590.68, 1500.0], ["TopMetal1", 666.28, 1500.0], ["TopMetal1", 741.88, 1500.0], ["TopMetal1", 817.48, 1500.0], ["TopMetal1", 893.08, 1500.0], ["TopMetal1", 968.68, 1500.0], ["TopMetal1", 1044.28, 1500.0], ["TopMetal1", 1119.88, 1500.0], ["TopMetal1", 1195.48, 1500.0], ["TopMetal1", 1271.08, 1500.0],
  ["TopMetal1", 61.48, 1700.0], ["TopMetal1", 137.08, 1700.0], ["TopMetal1", 212.68, 1700.0], ["TopMetal1", 288.28, 1700.0], ["TopMetal1", 363.88, 1700.0], ["TopMetal1", 439.48, 1700.0], ["TopMetal1", 515.08, 1700.0], ["TopMetal1", 590.68, 1700.0], ["TopMetal1", 666.28, 1700.0], ["TopMetal1", 741.88, 1700.0], ["TopMetal1", 817.48, 1700.0], ["TopMetal1", 893.08, 1700.0], ["TopMetal1", 968.68, 1700.0], ["TopMetal1", 1044.28, 1700.0], ["TopMetal1", 1119.88, 1700.0], ["TopMetal1", 1195.48, 1700.0], ["TopMetal1", 1271.08, 1700.0],
  ["TopMetal1", 61.48, 1900.0], ["TopMetal1", 137.08, 1900.0], ["TopMetal1", 212.68, 1900.0], ["TopMetal1", 288.28, 1900.0], ["TopMetal1", 363.88, 1900.0], ["TopMetal1", 439.48, 1900.0], ["TopMetal1", 515.08, 1900.0], ["TopMetal1", 590.68, 1900.0], ["TopMetal1", 666.28, 1900.0], ["TopMetal1", 741.88, 1900.0], ["TopMetal1", 817.48, 1900.0], ["TopMetal1", 893.08, 1900.0], ["TopMetal1", 968.68, 1900.0], ["TopMetal1", 1044.28, 1900.0], ["TopMetal1", 1119.88, 1900.0], ["TopMetal1", 1195.48, 1900.0], ["TopMetal1", 1271.08, 1900.0]
]
sources.VSS = [
  ["TopMetal1", 23.68, 200.0], ["TopMetal1", 99.28, 200.0], ["TopMetal1", 174.88, 200.0], ["TopMetal1", 250.48, 200.0], ["TopMetal1", 326.08, 200.0], ["TopMetal1", 401.68, 200.0], ["TopMetal1", 477.28, 200.0], ["TopMetal1", 552.88, 200.0], ["TopMetal1", 628.48, 200.0], ["TopMetal1", 704.08, 200.0], ["TopMetal1", 779.68, 200.0], ["TopMetal1", 855.28, 200.0], ["TopMetal1", 930.88, 200.0], ["TopMetal1", 1006.48, 200.0], ["TopMetal1", 1082.08, 200.0], ["TopMetal1", 1157.68, 200.0], ["TopMetal1", 1233.28, 200.0],
  ["TopMetal1", 23.68, 400.0], ["TopMetal1", 99.28, 400.0], ["TopMetal1", 174.88, 400.0], ["TopMetal1", 250.48, 400.0], ["TopMetal1", 326.08, 400.0], ["TopMetal1", 401.68, 400.0], ["TopMetal1", 477.28, 400.0], ["TopMetal1", 552.88, 400.0], ["TopMetal1", 628.48, 400.0], ["TopMetal1", 704.08, 400.0], ["TopMetal1", 779.68, 400.0], ["TopMetal1", 855.28, 400.0], ["TopMetal1", 930.88, 400.0], ["TopMetal1", 1006.48, 400.0], ["TopMetal1", 1082.08, 400.0], ["TopMetal1", 1157.68, 400.0], ["TopMetal1", 1233.28, 400.0],
  ["TopMetal1", 23.68, 600.0], ["TopMetal1", 99.28, 600.0], ["TopMetal1", 174.88, 600.0], ["TopMetal1", 250.48, 600.0], ["TopMetal1", 326.08, 600.0], ["TopMetal1", 401.68, 600.0], ["TopMetal1", 477.28, 600.0], ["TopMetal1", 552.88, 600.0], ["TopMetal1", 628.48, 600.0], ["TopMetal1", 704.08, 600.0], ["TopMetal1", 779.68, 600.0], ["TopMetal1", 855.28, 600.0], ["TopMetal1", 930.88, 600.0], ["TopMetal1", 1006.48, 600.0], ["TopMetal1", 1082.08, 600.0], ["TopMetal1", 1157.68, 600.0], ["TopMetal1", 1233.28, 600.0],
  ["TopMetal1", 23.68, 800.0], ["TopMetal1", 99.28, 800.0], ["TopMetal1", 174.88, 800.0], ["TopMetal1", 250.48, 800.0], ["TopMetal1", 326.08, 800.0], ["TopMetal1", 401.68, 800.0], ["TopMetal1", 477.28, 800.0], ["TopMetal1", 552.88, 800.0], ["TopMetal1", 628.48, 800.0], ["TopMetal1", 704.08, 800.0], ["TopMetal1", 779.68, 800.0], ["TopMetal1", 855.28, 800.0], ["TopMetal1", 930.88, 800.0], ["TopMetal1", 1006.48, 800.0], ["TopMetal1", 1082.08, 800.0], ["TopMetal1", 1157.68, 800.0], ["TopMetal1", 1233.28, 800.0],
  ["TopMetal1", 23.68, 1000.0], ["TopMetal1", 99.28, 1000.0], ["TopMetal1", 174.88, 1000.0], ["TopMetal1", 250.48, 1000.0], ["TopMetal1", 326.08, 1000.0], ["TopMetal1", 401.68, 1000.0], ["TopMetal1", 477.28, 1000.0], ["TopMetal1", 552.88, 1000.0], ["TopMetal1", 628.48, 1000.0], ["TopMetal1", 704.08, 1000.0], ["TopMetal1", 779.68, 1000.0], ["TopMetal1", 855.28, 1000.0], ["TopMetal1", 930.88, 1000.0], ["TopMetal1", 1006.48, 1000.0], ["TopMetal1", 1082.08, 1000.0], ["TopMetal1", 1157.68, 1000.0], ["TopMetal1", 1233.28, 1000.0],
  ["TopMetal1", 23.68, 1200.0], ["TopMetal1", 99.28, 1200.0], ["TopMetal1", 174.88, 1200.0], ["TopMetal1", 250.48, 1200.0], ["TopMetal1", 326.08, 1200.0], ["TopMetal1", 401.68, 1200.0], ["TopMetal1", 477.28, 1200.0], ["TopMetal1", 552.88, 1200.0], ["TopMetal1", 628.48, 1200.0], ["TopMetal1", 704.08, 1200.0], ["TopMetal1", 779.68, 1200.0], ["TopMetal1", 855.28, 1200.0], ["TopMetal1", 930.88, 1200.0], ["TopMetal1", 1006.48, 1200.0], ["TopMetal1", 1082.08, 1200.0], ["TopMetal1", 1157.68, 1200.0], ["TopMetal1", 1233.28, 1200.0],
  ["TopMetal1", 23.68, 1400.0], ["TopMetal1", 99.28, 1400.0], ["TopMetal1", 174.88, 1400.0], ["TopMetal1", 250.48, 1400.0], ["TopMetal1", 326.08, 1400.0], ["TopMetal1", 401.68, 1400.0], ["TopMetal1", 477.28, 1400.0], ["TopMetal1", 552.88, 1400.0], ["TopMetal1", 628.48, 1400.0], ["TopMetal1", 704.08, 1400.0], ["TopMetal1", 779.68, 1400.0], ["TopMetal1", 855.28, 1400.0], ["TopMetal1", 930.88, 1400.0], ["TopMetal1", 1006.48, 1400.0], ["TopMetal1", 1082.08, 1400.0], ["TopMetal1", 1157.68, 1400.0], ["TopMetal1", 1233.28, 1400.0],
  ["TopMetal1", 23.68, 1600.0], ["TopMetal1", 99.28, 1600.0], ["TopMetal1", 174.88, 1600.0], ["TopMetal1", 250.48, 1600.0], ["TopMetal1", 326.08, 1600.0], ["TopMetal1", 401.68, 1600.0], ["TopMetal1", 477.28, 1600.0], ["TopMetal1", 552.88, 1600.0], ["TopMetal1", 628.48, 1600.0], ["TopMetal1", 704.08, 1600.0], ["TopMetal1", 779.68, 1600.0], ["TopMetal1", 855.28, 1600.0], ["TopMetal1", 930.88, 1600.0], ["TopMetal1", 1006.48, 1600.0], ["TopMetal1", 1082.08, 1600.0], ["TopMetal1", 1157.68, 1600.0], ["TopMetal1", 1233.28, 1600.0],
  ["TopMetal1", 23.68, 1800.0], ["TopMetal1", 99.28, 1800.0], ["TopMetal1", 174.88, 1800.0], ["TopMetal1", 250.48, 1800.0], ["TopMetal1", 326.08, 1800.0], ["TopMetal1", 401.68, 1800.0], ["TopMetal1", 477.28, 1800.0], ["TopMetal1", 552.88, 1800.0], ["TopMetal1", 628.48, 1800.0], ["TopMetal1", 704.08, 1800.0], ["TopMetal1", 779.68, 1800.0], ["TopMetal1", 855.28, 1800.0], ["TopMetal1", 930.88, 1800.0], ["TopMetal1", 1006.48, 1800.0], ["TopMetal1", 1082.08, 1800.0], ["TopMetal1", 1157.68, 1800.0], ["TopMetal1", 1233.28, 1800.0],
  ["TopMetal1", 23.68, 2000.0], ["TopMetal1", 99.28, 2000.0], ["TopMetal1", 174.88, 2000.0], ["TopMetal1", 250.48, 2000.0], ["TopMetal1", 326.08, 2000.0], ["TopMetal1", 401.68, 2000.0], ["TopMetal1", 477.28, 2000.0], ["TopMetal1", 552.88, 2000.0], ["TopMetal1", 628.48, 2000.0], ["TopMetal1", 704.08, 2000.0], ["TopMetal1", 779.68, 2000.0], ["TopMetal1", 855.28, 2000.0], ["TopMetal1", 930.88, 2000.0], ["TopMetal1", 1006.48, 2000.0], ["TopMetal1", 1082.08, 2000.0], ["TopMetal1", 1157.68, 2000.0], ["TopMetal1", 1233.28, 2000.0]
]
