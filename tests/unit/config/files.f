rtl/cpnc_pkg.sv
rtl/cpnc_crc32.sv
rtl/cpnc_register_file.sv
rtl/cpnc_config_parser.sv
rtl/cpnc_skid_input.sv
rtl/cpnc_skid_output.sv
rtl/cpnc_config.sv
tests/unit/config/cpnc_config_tb.sv
