package ec_arith_pkg;

  // the booth rows carry inverted sign bits, so each product owes -sum of 2^(a_width + 2i)
  function automatic logic [63:0] booth_offset(input int a_width, input int digits);
    logic [63:0] total;
    total = '0;
    for (int i = 0; i < digits; i++) begin
      total = total - (64'd1 << (a_width + 2 * i));
    end
    return total;
  endfunction

endpackage
