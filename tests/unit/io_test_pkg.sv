// Random numbers for the interface benches, the same in every simulator
package io_test_pkg;

  longint unsigned state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void seed(input int unsigned value);
    state = 64'h9e37_79b9_7f4a_7c15 ^ ({32'd0, value} * 64'hbf58_476d_1ce4_e5b9);
    if (state == 0) begin
      state = 1;
    end
  endfunction

  // xorshift64*
  function automatic int unsigned next();
    longint unsigned product;
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    product = state * 64'h2545_f491_4f6c_dd1d;
    return product[63:32];
  endfunction

  function automatic int unsigned below(input int unsigned limit);
    return next() % limit;
  endfunction

  function automatic logic [255:0] row();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32 * i +: 32] = next();
    end
    return value;
  endfunction

endpackage
