// Shared sizes and half-band defaults of the FHB
package fhb_pkg;

  localparam int STREAMS = 4;
  localparam int COEF_WIDTH = 18;

  // Half-band length N = 4K - 1, one of 19, 23, 27 or 31
  localparam int HB_TAPS = 19;
  localparam int HB_COEFS = (HB_TAPS + 1) / 4;

  // Designed coefficients, Q1.17, index 0 outermost. The values are printed
  // by model/halfband_design.py, and each length sums to 65536.
  function automatic logic signed [COEF_WIDTH-1:0] default_coef(int taps, int index);
    logic signed [COEF_WIDTH-1:0] value;
    value = 0;
    case (taps)
      19: begin
        case (index)
          0: value = 221;
          1: value = -2001;
          2: value = 7312;
          3: value = -20975;
          4: value = 80979;
          default: value = 0;
        endcase
      end
      23: begin
        case (index)
          0: value = -58;
          1: value = 717;
          2: value = -2943;
          3: value = 8511;
          4: value = -22002;
          5: value = 81311;
          default: value = 0;
        endcase
      end
      27: begin
        case (index)
          0: value = 16;
          1: value = -258;
          2: value = 1201;
          3: value = -3728;
          4: value = 9436;
          5: value = -22761;
          6: value = 81630;
          default: value = 0;
        endcase
      end
      31: begin
        case (index)
          0: value = -4;
          1: value = 92;
          2: value = -489;
          3: value = 1656;
          4: value = -4392;
          5: value = 10171;
          6: value = -23346;
          7: value = 81848;
          default: value = 0;
        endcase
      end
      default: value = 0;
    endcase
    return value;
  endfunction

endpackage
