include = "signoff/agnomen_acu.limits.toml"
name = "agnomen_acu-$variant"
design = "designs/$variant.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/$variant/results/1_2_yosys.v"
odb = "build/$variant/results/6_final.odb"
gds = "build/$variant/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc", "flow/constraints/agnomen_acu.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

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
[power]
workload = "test=workload"
