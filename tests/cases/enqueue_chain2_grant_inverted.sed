/^ *chain2_blocked <= 1'b0;$/d
/^ *chain2_blocked <= 1'b1;$/d
/^ *chain2_blocked <= chain_blocked;$/d
/^  \/\/ port requests per bank$/i\
  always_ff @(posedge clk) begin\
    if (!rst_n)\
      chain2_blocked <= 1'b0;\
    else if (!config_write_grant)\
      chain2_blocked <= 1'b1;\
    else if (port_valid && advance)\
      chain2_blocked <= chain_blocked;\
  end\

