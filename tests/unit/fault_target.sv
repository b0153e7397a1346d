package fault_target;
  localparam logic [7:0] ADDRESS = 8'h2d;
  localparam int BIT = 77;

  function automatic bit is_target(input string path);
    string target;
    if (!$value$plusargs("fault=%s", target))
      return 1'b0;
    return path == target;
  endfunction
endpackage
