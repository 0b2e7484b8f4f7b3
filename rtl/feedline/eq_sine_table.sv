// Quarter-wave sine table with linear correction, without registers.
module eq_sine_table (
  input  logic [11:0]        angle,  // phase bits 31:20
  output logic signed [11:0] value
);

  logic [1:0]  quadrant;
  logic [5:0]  index;
  logic [4:0]  fraction;
  logic [16:0] entry;
  logic [10:0] base;
  logic [5:0]  step;
  logic [10:0] correction;
  logic [10:0] magnitude;

  // MIRRORED ADDRESS
  // Falling quadrants use q = 1024 - x, written as k = 63 - x[9:4] and r = 16 - x[3:0].
  // At x[3:0] = 0 the fraction is 16, so the full step lands on T[64 - x[9:4]] and no subtractor is needed.
  assign quadrant = angle[11:10];
  assign index = quadrant[0] ? ~angle[9:4] : angle[9:4];
  assign fraction = quadrant[0] ? 5'd16 - {1'b0, angle[3:0]} : {1'b0, angle[3:0]};

  // TABLE
  // Each entry holds T[k] = round(2047 sin(pi k / 128)) and the step T[k + 1] - T[k].
  always_comb begin
    case (index)
      6'd0: entry = {11'd0, 6'd50};
      6'd1: entry = {11'd50, 6'd50};
      6'd2: entry = {11'd100, 6'd51};
      6'd3: entry = {11'd151, 6'd50};
      6'd4: entry = {11'd201, 6'd50};
      6'd5: entry = {11'd251, 6'd49};
      6'd6: entry = {11'd300, 6'd50};
      6'd7: entry = {11'd350, 6'd49};
      6'd8: entry = {11'd399, 6'd50};
      6'd9: entry = {11'd449, 6'd48};
      6'd10: entry = {11'd497, 6'd49};
      6'd11: entry = {11'd546, 6'd48};
      6'd12: entry = {11'd594, 6'd48};
      6'd13: entry = {11'd642, 6'd48};
      6'd14: entry = {11'd690, 6'd47};
      6'd15: entry = {11'd737, 6'd46};
      6'd16: entry = {11'd783, 6'd47};
      6'd17: entry = {11'd830, 6'd45};
      6'd18: entry = {11'd875, 6'd45};
      6'd19: entry = {11'd920, 6'd45};
      6'd20: entry = {11'd965, 6'd44};
      6'd21: entry = {11'd1009, 6'd43};
      6'd22: entry = {11'd1052, 6'd43};
      6'd23: entry = {11'd1095, 6'd42};
      6'd24: entry = {11'd1137, 6'd42};
      6'd25: entry = {11'd1179, 6'd40};
      6'd26: entry = {11'd1219, 6'd40};
      6'd27: entry = {11'd1259, 6'd40};
      6'd28: entry = {11'd1299, 6'd38};
      6'd29: entry = {11'd1337, 6'd38};
      6'd30: entry = {11'd1375, 6'd36};
      6'd31: entry = {11'd1411, 6'd36};
      6'd32: entry = {11'd1447, 6'd36};
      6'd33: entry = {11'd1483, 6'd34};
      6'd34: entry = {11'd1517, 6'd33};
      6'd35: entry = {11'd1550, 6'd32};
      6'd36: entry = {11'd1582, 6'd32};
      6'd37: entry = {11'd1614, 6'd30};
      6'd38: entry = {11'd1644, 6'd30};
      6'd39: entry = {11'd1674, 6'd28};
      6'd40: entry = {11'd1702, 6'd27};
      6'd41: entry = {11'd1729, 6'd27};
      6'd42: entry = {11'd1756, 6'd25};
      6'd43: entry = {11'd1781, 6'd24};
      6'd44: entry = {11'd1805, 6'd23};
      6'd45: entry = {11'd1828, 6'd22};
      6'd46: entry = {11'd1850, 6'd21};
      6'd47: entry = {11'd1871, 6'd20};
      6'd48: entry = {11'd1891, 6'd19};
      6'd49: entry = {11'd1910, 6'd17};
      6'd50: entry = {11'd1927, 6'd17};
      6'd51: entry = {11'd1944, 6'd15};
      6'd52: entry = {11'd1959, 6'd14};
      6'd53: entry = {11'd1973, 6'd13};
      6'd54: entry = {11'd1986, 6'd11};
      6'd55: entry = {11'd1997, 6'd11};
      6'd56: entry = {11'd2008, 6'd9};
      6'd57: entry = {11'd2017, 6'd8};
      6'd58: entry = {11'd2025, 6'd7};
      6'd59: entry = {11'd2032, 6'd5};
      6'd60: entry = {11'd2037, 6'd4};
      6'd61: entry = {11'd2041, 6'd4};
      6'd62: entry = {11'd2045, 6'd1};
      6'd63: entry = {11'd2046, 6'd1};
    endcase
  end

  assign base = entry[16:6];
  assign step = entry[5:0];

  // LINEAR CORRECTION
  assign correction = 11'(step) * 11'(fraction);
  assign magnitude = base + (correction >> 4);

  // SIGN
  assign value = quadrant[1] ? -signed'({1'b0, magnitude}) : signed'({1'b0, magnitude});

endmodule
