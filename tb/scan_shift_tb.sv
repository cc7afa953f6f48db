// Scan shift through the nine chains of a dalby_svd netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam realtime PERIOD = 10.0;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic [255:0] ch_tdata = '0;
  logic         ch_tvalid = 1'b0;
  logic         ch_tlast = 1'b0;
  logic [7:0]   ch_tuser = '0;
  wire          ch_tready;
  logic [255:0] cin_data = '0;
  logic         cin_valid = 1'b0;
  logic         cin_last = 1'b0;
  logic [7:0]   cin_tag = '0;
  logic [3:0]   cin_exp = '0;
  wire          cin_ready;
  wire  [255:0] cout_data;
  wire          cout_valid;
  wire          cout_last;
  wire  [7:0]   cout_tag;
  wire  [3:0]   cout_exp;
  logic         cout_ready = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = '0;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;
  wire          irq;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both shift clocks at 100 MHz, in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) hclk = ~hclk;

  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][$];
  logic [31:0] lfsr [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];

  // Galois LFSR, x^32 + x^22 + x^2 + x + 1
  function automatic logic [31:0] step(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  initial begin
    int longest;
    int cycles;
    int failures;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("SCAN FAIL: no +length%0d or +invert%0d", chain, chain);
        $error("chain %0d has no length or inversion", chain);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 32'h1bad_b002 ^ (32'h9e37_79b9 * (chain + 1));
    end

    // Twice the longest chain: every flop carries known data before the last
    // pass, and every bit that comes out is compared.
    cycles = 2 * longest + 4;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = lfsr[chain][0];
      sent[chain].push_back(lfsr[chain][0]);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_in = cycle - length[chain] + 1;
        if (bit_in >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][bit_in] ^ invert[chain])) begin
            if (wrong[chain] == 0) begin
              $display("chain %0d: first miss at shift %0d, bit %0d: scan_out %b, expected %b", chain, cycle, bit_in,
                       scan_out[chain], sent[chain][bit_in] ^ invert[chain]);
            end
            wrong[chain]++;
          end
        end
        lfsr[chain] = step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting", checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] < length[chain]) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $display("SCAN FAIL: %0d chains", failures);
      $error("%0d chains do not shift", failures);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
