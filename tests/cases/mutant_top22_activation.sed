/^module cabac_ctx_ram (/,/^endmodule$/{
/^endmodule$/i\  logic mutant_active;\n  assign mutant_active = read_enable \&\& write_enable \&\& read_address == write_address;\n
}
