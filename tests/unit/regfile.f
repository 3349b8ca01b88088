rtl/top/irc_regfile.sv
rtl/top/irc_event_counters.sv
rtl/top/irc_config_stage.sv
tests/unit/tb_regfile.sv
