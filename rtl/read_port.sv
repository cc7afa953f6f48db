// Read register of one port, fed by the three SRAMs on its side
module read_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         read,
  input  logic [1:0]   ram,
  input  logic [255:0] rdata0,
  input  logic [255:0] rdata1,
  input  logic [255:0] rdata2,
  output logic [255:0] rd_q
);

  logic       read_s1;
  logic [1:0] ram_s1;

  // SRAM data of a stage-0 read appears one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      read_s1 <= 1'b0;
    end else begin
      read_s1 <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      ram_s1 <= ram;
    end
  end

  // read register keeps its value until the next read on this port
  always_ff @(posedge clk) begin
    if (read_s1) begin
      case (ram_s1)
        2'd0: rd_q <= rdata0;
        2'd1: rd_q <= rdata1;
        default: rd_q <= rdata2;
      endcase
    end
  end

endmodule
