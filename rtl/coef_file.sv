// Parameter file, u file and the per-lane coefficient registers.
// The rotation-parameter unit writes a parameter entry (cosine and sine) or a
// u entry (sine only) in its response cycle. At ST_XBAR every lane picks its
// own entry, and the picked values reach the lanes through one register stage,
// so a response is usable by a micro-operation whose ST_XBAR is the next cycle.
// That stage also applies the sine mode and zeroes the cosine of a MAC, so the
// lanes multiply straight from these registers.
module coef_file
  import dalby_pkg::*;
(
  input  logic                  clk,
  input  logic                  write_param,
  input  logic                  write_u,
  input  logic [3:0]            write_index,
  input  logic signed [17:0]    write_c,
  input  coef_t                 write_s,
  input  lane_op_e              op,
  input  logic                  mac_conj,
  input  s_mode_e               s_mode,
  input  coef_src_e             coef_src,
  input  logic [LANES-1:0][3:0] coef_idx,
  input  logic [17:0]           c_imm,
  output logic signed [17:0]    c_q [LANES],
  output logic signed [18:0]    sine_re_q [LANES],
  output logic signed [18:0]    sine_im_q [LANES]
);

  localparam logic signed [17:0] C_ONE = 18'sd65536;

  logic signed [17:0] param_c [8];
  coef_t              param_s [8];
  coef_t              u_s [16];

  // writes from the rotation-parameter unit
  always_ff @(posedge clk) begin
    if (write_param) begin
      param_c[write_index[2:0]] <= write_c;
      param_s[write_index[2:0]] <= write_s;
    end
    if (write_u) begin
      u_s[write_index] <= write_s;
    end
  end

  // entry of each lane
  logic signed [17:0] picked_c [LANES];
  coef_t              picked_s [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      case (coef_src)
        COEF_PARAM: begin
          picked_c[l] = param_c[coef_idx[l][2:0]];
          picked_s[l] = param_s[coef_idx[l][2:0]];
        end
        COEF_U: begin
          picked_c[l] = C_ONE;
          picked_s[l] = u_s[coef_idx[l]];
        end
        default: begin
          picked_c[l] = c_imm;
          picked_s[l] = '0;
        end
      endcase
    end
  end

  // effective sine
  // The sine keeps 19 bits, so that negating -131072 stays exact.
  logic accumulate;
  logic negate_re;
  logic negate_im;

  always_comb begin
    accumulate = (op == OP_MAC_FIRST) || (op == OP_MAC);
    negate_re = !accumulate && s_mode[1];
    negate_im = negate_re ^ (accumulate ? mac_conj : s_mode[0]);
  end

  // broadcast register stage
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      c_q[l] <= accumulate ? 18'sd0 : picked_c[l];
      sine_re_q[l] <= negate_re ? -19'(picked_s[l].re) : 19'(picked_s[l].re);
      sine_im_q[l] <= negate_im ? -19'(picked_s[l].im) : 19'(picked_s[l].im);
    end
  end

endmodule
