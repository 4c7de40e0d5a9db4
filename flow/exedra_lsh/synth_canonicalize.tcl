# Partition black box

# Drop the parameter from the partition instances
# The placement tools read the netlist with the partition as a fixed abstract and refuse a
# parameter on it. The top overrides none, so the partition's default stands.
setparam -unset QUERY_DEPTH t:lsh_table
