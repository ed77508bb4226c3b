/set_input_delay .* \[get_ports trig_in\*\]/d
