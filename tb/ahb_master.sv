// AHB-Lite master and bus protocol checks for the register file
module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  // response codes of a transfer
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;

  // Another slave's wait state is imitated by holding hready low.
  logic hold_ready = 1'b0;
  assign hready = hreadyout && !hold_ready;

  int transfers = 0;
  logic checks_on = 1'b0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  bit failed = 1'b0;

  function automatic void fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL ahb: %s (at %0t)", message, $time);
    end
    failed = 1'b1;
    $finish;
  endfunction

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  // Wait for the rising edge that ends a data phase. Returns the response and the number of wait states.
  task automatic data_phase(output logic [31:0] read_data, output int response, output int waits);
    logic first_error_cycle;
    waits = 0;
    first_error_cycle = 1'b0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        response = ABANDONED;
        read_data = '0;
        return;
      end
      if (hreadyout) begin
        if (hresp && !first_error_cycle) begin
          fail("ERROR response without its first cycle");
        end
        response = hresp ? ERROR : OKAY;
        read_data = hrdata;
        transfers++;
        return;
      end
      if (first_error_cycle) begin
        fail("ERROR response longer than two cycles");
      end
      first_error_cycle = hresp;
      waits++;
      if (waits > 2000) begin
        fail($sformatf("transfer to 0x%03h waits for more than 2000 cycles", haddr));
      end
    end
  endtask

  // One transfer. It starts at a falling edge of hclk; with now set the caller is already there, so the
  // address phase lies in the cycle that the caller chose.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] data, output logic [31:0] read_data, output int response,
                          output int waits, input bit now = 1'b0);
    if (!now) begin
      @(negedge hclk);
    end

    // address phase
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
    do begin
      @(posedge hclk);
      if (!hresetn) begin
        @(negedge hclk);
        drive_idle();
        response = ABANDONED;
        read_data = '0;
        waits = 0;
        return;
      end
    end while (!hready);

    // data phase
    @(negedge hclk);
    drive_idle();
    hwdata = write ? data : 32'hdead_beef;
    data_phase(read_data, response, waits);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output int response);
    logic [31:0] unused;
    int waits;
    transfer(1'b1, address, 3'd2, data, unused, response, waits);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output int response);
    int waits;
    transfer(1'b0, address, 3'd2, 32'h0, data, response, waits);
  endtask

  // Two transfers back to back: the second address phase overlaps the first data phase.
  task automatic pipelined_pair(input logic write_first, input logic [11:0] address_first, input logic [31:0] data_first,
                                input logic write_second, input logic [11:0] address_second, input logic [31:0] data_second,
                                output logic [31:0] read_first, output int response_first,
                                output logic [31:0] read_second, output int response_second);
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address_first;
    htrans = NONSEQ;
    hwrite = write_first;
    hsize = 3'd2;
    do @(posedge hclk); while (!hready);

    @(negedge hclk);
    hwdata = write_first ? data_first : 32'hdead_beef;
    haddr = address_second;
    hwrite = write_second;
    data_phase(read_first, response_first, waits);
    if (response_first != OKAY) begin
      fail("the first of two pipelined transfers did not end with OKAY");
    end

    @(negedge hclk);
    drive_idle();
    hwdata = write_second ? data_second : 32'hdead_beef;
    data_phase(read_second, response_second, waits);
  endtask

  // IDLE or BUSY, or any transfer with hsel low: a zero-wait OKAY, and no register changes
  task automatic no_transfer(input logic select, input logic [1:0] kind, input logic [11:0] address);
    logic [31:0] unused;
    int response;
    int waits;
    @(negedge hclk);
    hsel = select;
    haddr = address;
    htrans = kind;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    drive_idle();
    hwdata = 32'hffff_ffff;
    data_phase(unused, response, waits);
    if (response != OKAY || waits != 0) begin
      fail($sformatf("hsel %b htrans %0d did not get a zero-wait OKAY (response %0d, %0d waits)", select, kind,
                     response, waits));
    end
  endtask

  // a NONSEQ write presented while hready is low must not be taken
  task automatic write_while_not_ready(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    hold_ready = 1'b1;
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    drive_idle();
    hwdata = data;
    hold_ready = 1'b0;
    @(posedge hclk);
    @(negedge hclk);
  endtask

  // protocol checks
  logic previous_error_first = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      // AHB slaves hold hreadyout high in reset
      if (reset_seen && checks_on && !(hreadyout === 1'b1 && hresp === 1'b0)) begin
        fail("hreadyout is not 1 or hresp not 0 during hresetn");
      end
      reset_seen = 1'b1;
      previous_error_first = 1'b0;
    end else begin
      reset_seen = 1'b0;
      if (checks_on) begin
        if ($isunknown({hreadyout, hresp})) begin
          fail("hreadyout or hresp is unknown");
        end
        if (previous_error_first && !(hresp && hreadyout)) begin
          fail("the first ERROR cycle was not followed by the second");
        end
        previous_error_first = hresp && !hreadyout;
      end
    end
  end

endmodule
