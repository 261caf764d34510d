# bikaner_idx ECO revision, functional mode (ps, fF)

source constraints/bikaner_idx.func.sdc

# query and result budgets of the ECO revision
set_input_delay {*}$core -max 520 $query_in
set_output_delay {*}$core -max 520 [get_ports query_ready]
set_input_delay {*}$core -max 550 [get_ports result_ready]
set_output_delay {*}$core -max 550 $result_out
