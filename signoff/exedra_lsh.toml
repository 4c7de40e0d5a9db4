# Exedra-LSH top-level sign-off
include = "signoff/exedra_lsh.limits.toml"
design = "designs/exedra_lsh.json"

# The top's layout checks read the four partitions and the store macros flat, so every tool gets
# four times its usual time.
patience = 4

# Flow results of the top and the partition; give -D to judge other runs
[vars]
results = "build/orfs/exedra_lsh/results/ihp-sg13g2/exedra_lsh/base"
partition = "build/orfs/lsh_table/results/ihp-sg13g2/lsh_table/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Hash-table partition, hardened once and placed four times
[[macro]]
name = "lsh_table"
lef = "$partition/lsh_table.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/lsh_table_slow.lib", typical = "$partition/lsh_table_typ.lib", fast = "$partition/lsh_table_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/exedra_lsh.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exedra_lsh.sdc"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.reg_req", "u_reg_file.reg_ack"]
reason = "request and acknowledge of the four-phase APB handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2_q"]
reason = "the core's reset state, synchronized into the APB domain so that a transfer during core reset completes at once with an error"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its own domain's reset synchronizer; test mode bypasses the synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode takes every reset straight from its port, so in shift rst_n reaches the flops through the reset bypass, each partition's rst_n pin included; it is held inactive through shift and capture, and the constraints bound it to one clk period with no removal check"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.reg_addr", "u_apb_slave.reg_wdata", "u_apb_slave.reg_write"]
reason = "held from before the request rises until the acknowledge falls, and captured by the core on its synchronized request's rise"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.reg_rdata", "u_reg_file.reg_error"]
reason = "loaded before the acknowledge rises and held until the next request, and taken by the APB side on its synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_table*.scan_in"]
modes = ["func"]
reason = "scan_en is held low in func, so each partition's first chain flop takes its functional input and never reads scan_in; the chains are timed against the test clock in shift"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are stitched after placement, and the partitions' chains come through their own scan ports"
