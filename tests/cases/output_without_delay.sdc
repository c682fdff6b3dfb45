# The egress outputs lose their budget: they become unconstrained endpoints.
source constraints/flow.sdc
unset_output_delay -clock cclk [get_ports {egr_valid egr_data[*] egr_side[*]}]
