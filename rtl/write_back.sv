// Write-back register: eight element slots loaded from the lane results
module write_back
  import dalby_pkg::*;
(
  input  logic                  clk,
  input  logic                  clear,
  input  logic [LANES-1:0]      lane_en,
  input  logic [LANES-1:0][2:0] lane_slot,
  input  elem_t                 lane_result [LANES],
  input  logic                  ext_en,
  input  logic [2:0]            ext_slot,
  input  elem_t                 ext_data,
  output logic [255:0]          wb_q
);

  elem_t slot_d [8];
  logic [7:0] slot_load;

  // Clear first, then the lanes in order, then the external element, so a
  // later source wins when two of them name the same slot.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      slot_d[j] = '0;
      slot_load[j] = clear;
      for (int l = 0; l < LANES; l++) begin
        if (lane_en[l] && lane_slot[l] == 3'(j)) begin
          slot_d[j] = lane_result[l];
          slot_load[j] = 1'b1;
        end
      end
      if (ext_en && ext_slot == 3'(j)) begin
        slot_d[j] = ext_data;
        slot_load[j] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (slot_load[j]) begin
        wb_q[32*j +: 32] <= slot_d[j];
      end
    end
  end

endmodule
