# mud_part, functional mode, with a sample port misspelt

create_clock -name clk -period 8.68 [get_ports clk]
set_propagated_clock [all_clocks]

# Samples
# smp_strobe does not exist, so the constraint matches nothing for it.
set sample_inputs [get_ports {smp_strobe smp_valid smp_block}]
set_input_delay -clock clk -max 5.208 $sample_inputs
set_input_delay -clock clk -min 0.1 $sample_inputs
