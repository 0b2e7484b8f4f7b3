// Datapath arithmetic rules, written for the unit testbenches.
package eq_unit_reference;

  // SATURATION
  function automatic int sat16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  // SINE TABLE
  function automatic int table_entry(int k);
    real exact;
    if (k > 64) begin
      k = 64;
    end
    exact = 2047.0 * $sin(3.14159265358979323846 / 2.0 * real'(k) / 64.0);
    if (exact >= 0.0) begin
      return $rtoi(exact + 0.5);
    end
    return -$rtoi(-exact + 0.5);
  endfunction

  function automatic int sine(logic [31:0] phase);
    int quadrant;
    int x;
    int q;
    int k;
    int r;
    int m;
    quadrant = int'(phase[31:30]);
    x = int'(phase[29:20]);
    q = (quadrant % 2 == 0) ? x : 1024 - x;
    k = q >> 4;
    r = q & 15;
    m = table_entry(k) + (((table_entry(k + 1) - table_entry(k)) * r) >> 4);
    return (quadrant < 2) ? m : -m;
  endfunction

  function automatic int cosine(logic [31:0] phase);
    return sine(phase + 32'h4000_0000);
  endfunction

endpackage
