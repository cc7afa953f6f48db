// Four-state reset test: no control output of dalby_svd is unknown once a reset has acted
`timescale 1ns/1ps

module dalby_svd_xprop_tb;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] GROUPS = 12'h014;
  localparam logic [11:0] DROPPED = 12'h018;
  localparam logic [11:0] LAST_SENT = 12'h01c;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] FIRST = 32'h2;

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic [255:0] ch_tdata;
  logic         ch_tvalid;
  logic         ch_tlast;
  logic [7:0]   ch_tuser;
  logic         ch_tready;
  logic [255:0] cin_data;
  logic         cin_valid;
  logic         cin_last;
  logic [7:0]   cin_tag;
  logic [3:0]   cin_exp;
  logic         cin_ready;
  logic [255:0] cout_data;
  logic         cout_valid;
  logic         cout_last;
  logic [7:0]   cout_tag;
  logic [3:0]   cout_exp;
  logic         cout_ready;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         irq;
  logic [8:0]   scan_out;

  dalby_svd dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ch_tdata(ch_tdata),
    .ch_tvalid(ch_tvalid),
    .ch_tlast(ch_tlast),
    .ch_tuser(ch_tuser),
    .ch_tready(ch_tready),
    .cin_data(cin_data),
    .cin_valid(cin_valid),
    .cin_last(cin_last),
    .cin_tag(cin_tag),
    .cin_exp(cin_exp),
    .cin_ready(cin_ready),
    .cout_data(cout_data),
    .cout_valid(cout_valid),
    .cout_last(cout_last),
    .cout_tag(cout_tag),
    .cout_exp(cout_exp),
    .cout_ready(cout_ready),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'h0),
    .scan_out(scan_out)
  );

  ahb_master bus (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp)
  );

  bit failed;
  int core_checked;
  int bus_checked;
  // set once a reset has acted in each domain; the ready outputs are watched
  // from the first cycle of the core's reset
  bit ready_watch;
  bit core_watch;
  bit bus_watch;

  function automatic void fail(input string message);
    if (!failed) begin
      $display("XPROP FAIL: %s (at %0t)", message, $time);
    end
    failed = 1'b1;
    $finish;
  endfunction

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  initial begin
    hclk = 1'b0;
    #0.3;
    forever #1.25 hclk = !hclk;
  end

  always @(posedge clk) begin
    if (ready_watch && !core_watch && $isunknown({ch_tready, cin_ready})) begin
      fail($sformatf("unknown ready in the first cycle of the core reset: ch_tready %b cin_ready %b", ch_tready,
                     cin_ready));
    end
    if (core_watch) begin
      core_checked++;
      if ($isunknown({ch_tready, cin_ready, cout_valid, cout_last})) begin
        fail($sformatf("unknown core output: ch_tready %b cin_ready %b cout_valid %b cout_last %b", ch_tready,
                       cin_ready, cout_valid, cout_last));
      end
    end
  end

  always @(posedge hclk) begin
    if (bus_watch) begin
      bus_checked++;
      if ($isunknown({hreadyout, hresp, irq})) begin
        fail($sformatf("unknown bus output: hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
      end
    end
  end

  // both resets at their shortest; outputs are watched from the edges at which the resets have acted
  task automatic both_resets();
    ready_watch = 1'b0;
    core_watch = 1'b0;
    bus_watch = 1'b0;
    if (rst_n !== 1'b0) begin
      @(negedge hclk);
    end
    hresetn = 1'b0;
    rst_n = 1'b0;
    fork
      begin
        // the core enters reset three edges after rst_n falls, with the ready
        // outputs already 0, and the other registers take the reset at the
        // edge after that
        repeat (3) @(posedge clk);
        #0.1;
        ready_watch = 1'b1;
        @(posedge clk);
        #0.1;
        core_watch = 1'b1;
      end
      begin
        @(posedge hclk);
        #0.1;
        bus_watch = 1'b1;
      end
      begin
        fork
          repeat (8) @(posedge clk);
          repeat (3) @(posedge hclk);
        join
        #0.2;
        rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
  endtask

  task automatic read_known(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    int response;
    bus.read(address, value, response);
    if (response != 0 || $isunknown(value) || (value & mask) !== (expected & mask)) begin
      fail($sformatf("read of 0x%03h gave %h with response %0d", address, value, response));
    end
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    int response;
    bus.write(address, data, response);
    if (response != 0) begin
      fail($sformatf("write of 0x%08h to 0x%03h ended with response %0d", data, address, response));
    end
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    int response;
    for (int i = 0; i < 400; i++) begin
      bus.read(STATUS, value, response);
      if (response == 0 && value === 32'h2) begin
        return;
      end
      repeat (20) @(posedge clk);
    end
    fail("the core did not become idle");
  endtask

  // a block of unknown data
  task automatic send_block(input logic [7:0] tag);
    for (int beat = 0; beat < 16; beat++) begin
      @(negedge clk);
      ch_tvalid = 1'b1;
      ch_tlast = beat == 15;
      ch_tuser = tag;
      ch_tdata = 'x;
      for (int cycles = 0; ch_tready !== 1'b1 || cycles == 0; cycles++) begin
        @(posedge clk);
        if (cycles > 5000) begin
          fail("ch_tready stayed low");
        end
      end
    end
    @(negedge clk);
    ch_tvalid = 1'b0;
    ch_tlast = 1'b0;
  endtask

  task automatic check_cleared(input string when);
    read_known(STATUS, 32'h2, 32'hffff_ffff);
    read_known(GROUPS, 32'h0, 32'hffff_ffff);
    read_known(DROPPED, 32'h0, 32'hffff_ffff);
    read_known(LAST_SENT, 32'h0, 32'hffff_ffff);
    read_known(CTRL, 32'h0, 32'hffff_ffff);
    repeat (300) @(posedge clk);
    $display("%s: %0d clk and %0d hclk edges checked", when, core_checked, bus_checked);
  endtask

  initial begin
    failed = 1'b0;
    core_checked = 0;
    bus_checked = 0;
    ready_watch = 1'b0;
    core_watch = 1'b0;
    bus_watch = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    ch_tvalid = 1'b0;
    ch_tlast = 1'b0;
    ch_tuser = '0;
    ch_tdata = '0;
    cin_valid = 1'b0;
    cin_last = 1'b0;
    cin_tag = '0;
    cin_exp = '0;
    cin_data = '0;
    // The next node holds cout_ready low, so that a cout_valid left unknown stays unknown.
    cout_ready = 1'b0;

    // power-up from unknown state, in reset from the start
    both_resets();
    bus.checks_on = 1'b1;
    wait_idle();
    check_cleared("from power-up");

    // A first node takes a block of unknown data and sends its factor. With ENABLE cleared it rests with its
    // clock gates closed and unknown values behind them, and then both resets come.
    core_watch = 1'b0;
    write_okay(CTRL, FIRST);
    write_okay(CTRL, FIRST | ENABLE);
    send_block(8'h11);
    cout_ready = 1'b1;
    for (int cycles = 0; cout_valid !== 1'b1; cycles++) begin
      @(posedge clk);
      if (cycles > 5000) begin
        fail("the factor did not come out");
      end
    end
    write_okay(CTRL, FIRST);
    wait_idle();
    cout_ready = 1'b0;
    repeat (200) @(posedge clk);
    both_resets();
    wait_idle();
    check_cleared("from an idle first node");

    if (!failed && !bus.failed) begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
