// Parameter file, u file and the per-lane coefficient registers.
// The rotation-parameter unit writes a parameter entry (cosine and sine) or a
// u entry (sine only) in its response cycle. At ST_XBAR every lane picks its
// own entry, and the picked values reach the lanes through one register stage,
// so a response is usable by a micro-operation whose ST_XBAR is the next cycle.
module coef_file
  import dalby_pkg::*;
(
  input  logic                  clk,
  input  logic                  write_param,
  input  logic                  write_u,
  input  logic [3:0]            write_index,
  input  logic signed [17:0]    write_c,
  input  coef_t                 write_s,
  input  coef_src_e             coef_src,
  input  logic [LANES-1:0][3:0] coef_idx,
  input  logic [17:0]           c_imm,
  output logic signed [17:0]    c_q [LANES],
  output coef_t                 s_q [LANES]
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

  // broadcast register stage
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      case (coef_src)
        COEF_PARAM: begin
          c_q[l] <= param_c[coef_idx[l][2:0]];
          s_q[l] <= param_s[coef_idx[l][2:0]];
        end
        COEF_U: begin
          c_q[l] <= C_ONE;
          s_q[l] <= u_s[coef_idx[l]];
        end
        default: begin
          c_q[l] <= c_imm;
          s_q[l] <= '0;
        end
      endcase
    end
  end

  param_index_check: assert property (@(posedge clk) write_param |-> !write_index[3]);

endmodule
