# Hash-table partition sign-off
include = "signoff/lsh_table.limits.toml"
design = "designs/lsh_table.json"

# Flow results after the post-route repair; give -D results=FOLDER to judge another run
[vars]
results = "build/orfs/lsh_table/results/ihp-sg13g2/lsh_table/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lsh_table.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsh_table.sdc"]

# Port budgets
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 50.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 50.0

# Memory read data
[[timing.macro_pin]]
name = ["u_bucket_ram.u_macro/A_DOUT", "u_pool_ram.u_macro/A_DOUT"]
reason = "the kit's Liberty states the read data load limit as 6.4e-14 in picofarads, which no load meets; the SDC holds these pins to 64 fF"

# Test mode
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset comes from the top's synchronizer, which already bypasses itself in test mode, and the partition has no clock of its own to multiplex"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched into four chains after global placement"
