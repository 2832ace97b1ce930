# Agnomen-ACU sign-off settings shared by every revision, ECO and speed grade.
# Each configuration includes its own limits file beside this one, and names
# its own modes, since the modes' SDC follows the grade.

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan ports in functional mode, at the tester's 12 ns of 40 ns scaled to each
# chain's clock (chain 7 is on hclk)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_2"
load_ff = 15

# Clock, reset and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 15

# Resets
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "hresetn"]
reason = "test_mode takes each domain's reset straight from its pin, and the tester holds both inactive while shifting"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "hresetn"]
reason = "asserted asynchronously and released through u_core_reset_sync on clk and u_ahb_reset_sync on hclk"

# Reset state and the configuration handshake
[[crossing]]
scheme = "reset"
from = ["u_ahb_reset_sync.stage[1]"]
reason = "the AHB-Lite side's synchronized reset enters the clk domain only through u_ahb_up_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_walk_entry.ready_q", "u_ahb.request_flag", "u_cfg.acknowledge_flag"]
reason = "core ready through u_core_ready_sync, and the four-phase request and acknowledge through u_request_sync and u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.payload_write", "u_ahb.payload_address", "u_ahb.payload_wdata"]
reason = "the request payload is held while request is high, and u_cfg copies it only after request has passed u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.rdata", "u_cfg.error"]
reason = "the response is registered a cycle before acknowledge rises, and u_ahb loads it only once acknowledge has passed u_acknowledge_sync"

# Syndrome FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_syndrome.write_gray", "u_syndrome.drop_gray", "u_syndrome.read_gray"]
stages = 3
reason = "Gray-coded write, drop and read pointers, each through its own three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_syndrome.gen_entry[*].word"]
reason = "an entry is written before the write pointer that shows it, and is read through a mux selected by the hclk read pointer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops with scan flops and stitches the eight chains after synthesis; test_mode is in the RTL and held by case analysis"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave ignores HBURST and HPROT, as the interface specification's register map states, and HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

# Power and IR drop
# We take the chip's TopMetal2 straps to run east-west over the block, 10 um
# wide, with VDD every 150 um from y = 75 um and VSS every 150 um from
# y = 150 um. Together they take 13% of the layer, which leaves the chip room
# for its own routing, and neighbours stand 65 um apart, well clear of TM2.bR.
# A strap feeds the block where it crosses a TopMetal1 stripe of its net
# (5 um wide, 100 um apart for each net, VSS from x = 34.6 um and VDD from
# x = 84.6 um), so every stripe is fed at least every 150 um of its length.
[power]
workload = "test=workload"
sources.VDD = [
    ["TopMetal1", 84.6, 75.0], ["TopMetal1", 184.6, 75.0], ["TopMetal1", 284.6, 75.0], ["TopMetal1", 384.6, 75.0], ["TopMetal1", 484.6, 75.0], ["TopMetal1", 584.6, 75.0], ["TopMetal1", 684.6, 75.0], ["TopMetal1", 784.6, 75.0], ["TopMetal1", 884.6, 75.0], ["TopMetal1", 984.6, 75.0], ["TopMetal1", 1084.6, 75.0], ["TopMetal1", 1184.6, 75.0], ["TopMetal1", 1284.6, 75.0],
    ["TopMetal1", 84.6, 225.0], ["TopMetal1", 184.6, 225.0], ["TopMetal1", 284.6, 225.0], ["TopMetal1", 384.6, 225.0], ["TopMetal1", 484.6, 225.0], ["TopMetal1", 584.6, 225.0], ["TopMetal1", 684.6, 225.0], ["TopMetal1", 784.6, 225.0], ["TopMetal1", 884.6, 225.0], ["TopMetal1", 984.6, 225.0], ["TopMetal1", 1084.6, 225.0], ["TopMetal1", 1184.6, 225.0], ["TopMetal1", 1284.6, 225.0],
    ["TopMetal1", 84.6, 375.0], ["TopMetal1", 184.6, 375.0], ["TopMetal1", 284.6, 375.0], ["TopMetal1", 384.6, 375.0], ["TopMetal1", 484.6, 375.0], ["TopMetal1", 584.6, 375.0], ["TopMetal1", 684.6, 375.0], ["TopMetal1", 784.6, 375.0], ["TopMetal1", 884.6, 375.0], ["TopMetal1", 984.6, 375.0], ["TopMetal1", 1084.6, 375.0], ["TopMetal1", 1184.6, 375.0], ["TopMetal1", 1284.6, 375.0],
    ["TopMetal1", 84.6, 525.0], ["TopMetal1", 184.6, 525.0], ["TopMetal1", 284.6, 525.0], ["TopMetal1", 384.6, 525.0], ["TopMetal1", 484.6, 525.0], ["TopMetal1", 584.6, 525.0], ["TopMetal1", 684.6, 525.0], ["TopMetal1", 784.6, 525.0], ["TopMetal1", 884.6, 525.0], ["TopMetal1", 984.6, 525.0], ["TopMetal1", 1084.6, 525.0], ["TopMetal1", 1184.6, 525.0], ["TopMetal1", 1284.6, 525.0],
    ["TopMetal1", 84.6, 675.0], ["TopMetal1", 184.6, 675.0], ["TopMetal1", 284.6, 675.0], ["TopMetal1", 384.6, 675.0], ["TopMetal1", 484.6, 675.0], ["TopMetal1", 584.6, 675.0], ["TopMetal1", 684.6, 675.0], ["TopMetal1", 784.6, 675.0], ["TopMetal1", 884.6, 675.0], ["TopMetal1", 984.6, 675.0], ["TopMetal1", 1084.6, 675.0], ["TopMetal1", 1184.6, 675.0], ["TopMetal1", 1284.6, 675.0],
    ["TopMetal1", 84.6, 825.0], ["TopMetal1", 184.6, 825.0], ["TopMetal1", 284.6, 825.0], ["TopMetal1", 384.6, 825.0], ["TopMetal1", 484.6, 825.0], ["TopMetal1", 584.6, 825.0], ["TopMetal1", 684.6, 825.0], ["TopMetal1", 784.6, 825.0], ["TopMetal1", 884.6, 825.0], ["TopMetal1", 984.6, 825.0], ["TopMetal1", 1084.6, 825.0], ["TopMetal1", 1184.6, 825.0], ["TopMetal1", 1284.6, 825.0],
    ["TopMetal1", 84.6, 975.0], ["TopMetal1", 184.6, 975.0], ["TopMetal1", 284.6, 975.0], ["TopMetal1", 384.6, 975.0], ["TopMetal1", 484.6, 975.0], ["TopMetal1", 584.6, 975.0], ["TopMetal1", 684.6, 975.0], ["TopMetal1", 784.6, 975.0], ["TopMetal1", 884.6, 975.0], ["TopMetal1", 984.6, 975.0], ["TopMetal1", 1084.6, 975.0], ["TopMetal1", 1184.6, 975.0], ["TopMetal1", 1284.6, 975.0],
    ["TopMetal1", 84.6, 1125.0], ["TopMetal1", 184.6, 1125.0], ["TopMetal1", 284.6, 1125.0], ["TopMetal1", 384.6, 1125.0], ["TopMetal1", 484.6, 1125.0], ["TopMetal1", 584.6, 1125.0], ["TopMetal1", 684.6, 1125.0], ["TopMetal1", 784.6, 1125.0], ["TopMetal1", 884.6, 1125.0], ["TopMetal1", 984.6, 1125.0], ["TopMetal1", 1084.6, 1125.0], ["TopMetal1", 1184.6, 1125.0], ["TopMetal1", 1284.6, 1125.0],
    ["TopMetal1", 84.6, 1275.0], ["TopMetal1", 184.6, 1275.0], ["TopMetal1", 284.6, 1275.0], ["TopMetal1", 384.6, 1275.0], ["TopMetal1", 484.6, 1275.0], ["TopMetal1", 584.6, 1275.0], ["TopMetal1", 684.6, 1275.0], ["TopMetal1", 784.6, 1275.0], ["TopMetal1", 884.6, 1275.0], ["TopMetal1", 984.6, 1275.0], ["TopMetal1", 1084.6, 1275.0], ["TopMetal1", 1184.6, 1275.0], ["TopMetal1", 1284.6, 1275.0],
    ["TopMetal1", 84.6, 1425.0], ["TopMetal1", 184.6, 1425.0], ["TopMetal1", 284.6, 1425.0], ["TopMetal1", 384.6, 1425.0], ["TopMetal1", 484.6, 1425.0], ["TopMetal1", 584.6, 1425.0], ["TopMetal1", 684.6, 1425.0], ["TopMetal1", 784.6, 1425.0], ["TopMetal1", 884.6, 1425.0], ["TopMetal1", 984.6, 1425.0], ["TopMetal1", 1084.6, 1425.0], ["TopMetal1", 1184.6, 1425.0], ["TopMetal1", 1284.6, 1425.0],
    ["TopMetal1", 84.6, 1575.0], ["TopMetal1", 184.6, 1575.0], ["TopMetal1", 284.6, 1575.0], ["TopMetal1", 384.6, 1575.0], ["TopMetal1", 484.6, 1575.0], ["TopMetal1", 584.6, 1575.0], ["TopMetal1", 684.6, 1575.0], ["TopMetal1", 784.6, 1575.0], ["TopMetal1", 884.6, 1575.0], ["TopMetal1", 984.6, 1575.0], ["TopMetal1", 1084.6, 1575.0], ["TopMetal1", 1184.6, 1575.0], ["TopMetal1", 1284.6, 1575.0]
]
sources.VSS = [
    ["TopMetal1", 34.6, 150.0], ["TopMetal1", 134.6, 150.0], ["TopMetal1", 234.6, 150.0], ["TopMetal1", 334.6, 150.0], ["TopMetal1", 434.6, 150.0], ["TopMetal1", 534.6, 150.0], ["TopMetal1", 634.6, 150.0], ["TopMetal1", 734.6, 150.0], ["TopMetal1", 834.6, 150.0], ["TopMetal1", 934.6, 150.0], ["TopMetal1", 1034.6, 150.0], ["TopMetal1", 1134.6, 150.0], ["TopMetal1", 1234.6, 150.0], 
    ["TopMetal1", 34.6, 300.0], ["TopMetal1", 134.6, 300.0], ["TopMetal1", 234.6, 300.0], ["TopMetal1", 334.6, 300.0], ["TopMetal1", 434.6, 300.0], ["TopMetal1", 534.6, 300.0], ["TopMetal1", 634.6, 300.0], ["TopMetal1", 734.6, 300.0], ["TopMetal1", 834.6, 300.0], ["TopMetal1", 934.6, 300.0], ["TopMetal1", 1034.6, 300.0], ["TopMetal1", 1134.6, 300.0], ["TopMetal1", 1234.6, 300.0], 
    ["TopMetal1", 34.6, 450.0], ["TopMetal1", 134.6, 450.0], ["TopMetal1", 234.6, 450.0], ["TopMetal1", 334.6, 450.0], ["TopMetal1", 434.6, 450.0], ["TopMetal1", 534.6, 450.0], ["TopMetal1", 634.6, 450.0], ["TopMetal1", 734.6, 450.0], ["TopMetal1", 834.6, 450.0], ["TopMetal1", 934.6, 450.0], ["TopMetal1", 1034.6, 450.0], ["TopMetal1", 1134.6, 450.0], ["TopMetal1", 1234.6, 450.0], 
    ["TopMetal1", 34.6, 600.0], ["TopMetal1", 134.6, 600.0], ["TopMetal1", 234.6, 600.0], ["TopMetal1", 334.6, 600.0], ["TopMetal1", 434.6, 600.0], ["TopMetal1", 534.6, 600.0], ["TopMetal1", 634.6, 600.0], ["TopMetal1", 734.6, 600.0], ["TopMetal1", 834.6, 600.0], ["TopMetal1", 934.6, 600.0], ["TopMetal1", 1034.6, 600.0], ["TopMetal1", 1134.6, 600.0], ["TopMetal1", 1234.6, 600.0], 
    ["TopMetal1", 34.6, 750.0], ["TopMetal1", 134.6, 750.0], ["TopMetal1", 234.6, 750.0], ["TopMetal1", 334.6, 750.0], ["TopMetal1", 434.6, 750.0], ["TopMetal1", 534.6, 750.0], ["TopMetal1", 634.6, 750.0], ["TopMetal1", 734.6, 750.0], ["TopMetal1", 834.6, 750.0], ["TopMetal1", 934.6, 750.0], ["TopMetal1", 1034.6, 750.0], ["TopMetal1", 1134.6, 750.0], ["TopMetal1", 1234.6, 750.0], 
    ["TopMetal1", 34.6, 900.0], ["TopMetal1", 134.6, 900.0], ["TopMetal1", 234.6, 900.0], ["TopMetal1", 334.6, 900.0], ["TopMetal1", 434.6, 900.0], ["TopMetal1", 534.6, 900.0], ["TopMetal1", 634.6, 900.0], ["TopMetal1", 734.6, 900.0], ["TopMetal1", 834.6, 900.0], ["TopMetal1", 934.6, 900.0], ["TopMetal1", 1034.6, 900.0], ["TopMetal1", 1134.6, 900.0], ["TopMetal1", 1234.6, 900.0], 
    ["TopMetal1", 34.6, 1050.0], ["TopMetal1", 134.6, 1050.0], ["TopMetal1", 234.6, 1050.0], ["TopMetal1", 334.6, 1050.0], ["TopMetal1", 434.6, 1050.0], ["TopMetal1", 534.6, 1050.0], ["TopMetal1", 634.6, 1050.0], ["TopMetal1", 734.6, 1050.0], ["TopMetal1", 834.6, 1050.0], ["TopMetal1", 934.6, 1050.0], ["TopMetal1", 1034.6, 1050.0], ["TopMetal1", 1134.6, 1050.0], ["TopMetal1", 1234.6, 1050.0], 
    ["TopMetal1", 34.6, 1200.0], ["TopMetal1", 134.6, 1200.0], ["TopMetal1", 234.6, 1200.0], ["TopMetal1", 334.6, 1200.0], ["TopMetal1", 434.6, 1200.0], ["TopMetal1", 534.6, 1200.0], ["TopMetal1", 634.6, 1200.0], ["TopMetal1", 734.6, 1200.0], ["TopMetal1", 834.6, 1200.0], ["TopMetal1", 934.6, 1200.0], ["TopMetal1", 1034.6, 1200.0], ["TopMetal1", 1134.6, 1200.0], ["TopMetal1", 1234.6, 1200.0], 
    ["TopMetal1", 34.6, 1350.0], ["TopMetal1", 134.6, 1350.0], ["TopMetal1", 234.6, 1350.0], ["TopMetal1", 334.6, 1350.0], ["TopMetal1", 434.6, 1350.0], ["TopMetal1", 534.6, 1350.0], ["TopMetal1", 634.6, 1350.0], ["TopMetal1", 734.6, 1350.0], ["TopMetal1", 834.6, 1350.0], ["TopMetal1", 934.6, 1350.0], ["TopMetal1", 1034.6, 1350.0], ["TopMetal1", 1134.6, 1350.0], ["TopMetal1", 1234.6, 1350.0], 
    ["TopMetal1", 34.6, 1500.0], ["TopMetal1", 134.6, 1500.0], ["TopMetal1", 234.6, 1500.0], ["TopMetal1", 334.6, 1500.0], ["TopMetal1", 434.6, 1500.0], ["TopMetal1", 534.6, 1500.0], ["TopMetal1", 634.6, 1500.0], ["TopMetal1", 734.6, 1500.0], ["TopMetal1", 834.6, 1500.0], ["TopMetal1", 934.6, 1500.0], ["TopMetal1", 1034.6, 1500.0], ["TopMetal1", 1134.6, 1500.0], ["TopMetal1", 1234.6, 1500.0], 
    ["TopMetal1", 34.6, 1650.0], ["TopMetal1", 134.6, 1650.0], ["TopMetal1", 234.6, 1650.0], ["TopMetal1", 334.6, 1650.0], ["TopMetal1", 434.6, 1650.0], ["TopMetal1", 534.6, 1650.0], ["TopMetal1", 634.6, 1650.0], ["TopMetal1", 734.6, 1650.0], ["TopMetal1", 834.6, 1650.0], ["TopMetal1", 934.6, 1650.0], ["TopMetal1", 1034.6, 1650.0], ["TopMetal1", 1134.6, 1650.0], ["TopMetal1", 1234.6, 1650.0]
]
