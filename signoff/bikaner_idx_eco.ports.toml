# Port budgets of the ECO revision. Read ahead of the specification's limits,
# so that these bind the query and result ports.
[[timing.port]]
name = "query_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
