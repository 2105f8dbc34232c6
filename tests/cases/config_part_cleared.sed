s/^      config_values <= RESET_CONFIG;$/      config_values.tick_divider <= RESET_CONFIG.tick_divider;\n      config_values.read_time <= RESET_CONFIG.read_time;/
