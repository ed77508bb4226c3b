s/get_ports rx_data\*/get_ports rx_date*/
