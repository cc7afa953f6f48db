// AHB-Lite register file on hclk.
// Bus-side registers answer with no wait state, except a CTRL write, which takes one so that its
// value can be checked against the CTRL lock from a register. A read takes its data from the
// registers' next values, so that it sees a write in the data phase beside it. A read of a core-owned
// register asks the core for a snapshot with a four-phase handshake, then holds the captured
// value three more cycles and answers ERROR if the synchronized core reset shows up meanwhile.
module ahb_regs (
  input  logic hclk,
  input  logic rst,
  input  logic core_rst,

  // AHB-Lite slave
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic [31:0] hrdata,
  output logic hresp,
  output logic irq,

  // configuration to the core
  output logic ctrl_enable,
  output logic ctrl_first,
  output logic ctrl_last,

  // counter snapshot from the core
  output logic read_req,
  input  logic read_ack,
  input  logic [31:0] snap_groups,
  input  logic [31:0] snap_dropped,
  input  logic [11:0] snap_last_sent,
  input  logic [31:0] snap_blocks_in,
  input  logic [31:0] snap_factors_in,

  // error events and idle from the core
  input  logic [2:0] error_req,
  output logic [2:0] error_ack,
  input  logic core_idle
);

  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CTRL = 4'd1;
  localparam logic [3:0] REG_STATUS = 4'd2;
  localparam logic [3:0] REG_ERROR = 4'd3;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'd4;
  localparam logic [3:0] REG_GROUPS = 4'd5;
  localparam logic [3:0] REG_DROPPED = 4'd6;
  localparam logic [3:0] REG_LAST_SENT = 4'd7;
  localparam logic [3:0] REG_BLOCKS_IN = 4'd8;
  localparam logic [3:0] REG_FACTORS_IN = 4'd9;

  localparam logic [31:0] ID_VALUE = 32'h4453_5644;

  // Cycles that CORE_IDLE reads 0 after ENABLE is cleared, long enough for
  // the core to see ENABLE fall and for its idle state to come back.
  localparam logic [2:0] IDLE_HOLDOFF = 3'd7;

  // Cycles without a new request after either reset. The core may still
  // acknowledge a request that the reset cut short, and that acknowledge
  // must have come and gone before we ask again.
  localparam logic [2:0] REQUEST_HOLDOFF = 3'd5;

  logic [2:0] ctrl;
  logic [2:0] error;
  logic [2:0] irq_enable;
  logic [2:0] idle_holdoff;
  logic [2:0] request_holdoff;

  logic read_ack_sync;
  logic idle_sync;
  logic [2:0] error_req_sync;

  // data phase state
  logic write_phase;
  logic [3:0] write_index;
  logic ctrl_wait;
  logic ctrl_decide;
  logic [2:0] ctrl_data;
  logic [7:0] ctrl_allowed;
  logic error_first;
  logic error_second;
  logic core_read;
  logic [3:0] core_index;
  logic captured;
  logic [1:0] hold_count;

  logic start;
  logic [3:0] index;
  logic mapped;
  logic read_only;
  logic core_owned;
  logic refused;
  logic status_idle_next;
  logic [7:0] ctrl_allowed_next;
  logic ctrl_start;
  logic ctrl_refused;
  logic ctrl_commit;
  logic commit;
  logic core_read_abort;
  logic [2:0] error_event;
  logic [2:0] ctrl_next;
  logic [2:0] error_next;
  logic [2:0] irq_enable_next;
  logic [2:0] holdoff_next;
  logic [31:0] read_value;
  logic [31:0] snap_value;

  // synchronizers from the core
  // The acknowledge and idle synchronizers are not reset by hresetn, so that
  // the first access after a bus reset sees the core as it is.
  sync_cell u_read_ack_sync (
    .clk(hclk),
    .rst(1'b0),
    .d(read_ack),
    .q(read_ack_sync)
  );

  sync_cell u_idle_sync (
    .clk(hclk),
    .rst(1'b0),
    .d(core_idle),
    .q(idle_sync)
  );

  sync_cell #(
    .WIDTH(3)
  ) u_error_req_sync (
    .clk(hclk),
    .rst(rst),
    .d(error_req),
    .q(error_req_sync)
  );

  // address phase decode
  assign start = hsel & hready & htrans[1];
  assign index = haddr[5:2];
  assign mapped = haddr[11:6] == '0 & index <= REG_FACTORS_IN;
  assign read_only = index == REG_ID | index == REG_STATUS | index >= REG_GROUPS;
  assign core_owned = index >= REG_GROUPS;
  assign refused = hsize != 3'b010 | haddr[1:0] != 2'b00 | !mapped | (hwrite & read_only) | (!hwrite & core_owned & core_rst);

  // CTRL lock. The answer to a CTRL write depends on hwdata, which arrives in
  // the data phase. The fabric merges hreadyout into hready for every master
  // and slave, so no input may reach our response without a register. A CTRL
  // write therefore waits one cycle. ctrl_wait holds hreadyout low in the
  // first data-phase cycle, hwdata[2:0] is captured at its end, and the next
  // cycle answers from the captured value and the table of allowed values.
  assign status_idle_next = idle_sync & !core_rst & holdoff_next == '0;

  always_comb begin
    for (int value = 0; value < 8; value++) begin
      logic [2:0] candidate;
      logic mode_change;
      logic enable_set;
      candidate = 3'(value);
      mode_change = candidate[2:1] != ctrl_next[2:1];
      enable_set = candidate[0] & !ctrl_next[0];
      ctrl_allowed_next[value] = !((mode_change & (ctrl_next[0] | !status_idle_next)) | (enable_set & !status_idle_next));
    end
  end

  assign ctrl_start = start & !refused & hwrite & index == REG_CTRL;
  assign ctrl_refused = ctrl_decide & !ctrl_allowed[ctrl_data];
  assign ctrl_commit = ctrl_decide & ctrl_allowed[ctrl_data];
  assign commit = write_phase;

  // responses
  assign hreadyout = !(error_first | core_read | ctrl_wait | ctrl_refused);
  assign hresp = error_first | error_second | ctrl_refused;

  // register updates
  assign error_event = error_req_sync & ~error_ack & {3{!core_rst}};

  always_comb begin
    ctrl_next = ctrl;
    error_next = error | error_event;
    irq_enable_next = irq_enable;
    holdoff_next = idle_holdoff - {2'd0, idle_holdoff != '0};
    if (ctrl_commit) begin
      ctrl_next = ctrl_data;
      if (ctrl[0] & !ctrl_data[0]) begin
        holdoff_next = IDLE_HOLDOFF;
      end
    end
    if (commit) begin
      case (write_index)
        REG_ERROR: begin
          error_next = (error & ~hwdata[2:0]) | error_event;
        end
        REG_IRQ_ENABLE: begin
          irq_enable_next = hwdata[2:0];
        end
        default: begin
        end
      endcase
    end
  end

  // A bus reset clears ENABLE as a write of 0 would, so it starts the same
  // hold-off: the core may still take a block in the cycles before it sees
  // ENABLE fall, and CORE_IDLE must not show it idle meanwhile.
  always_ff @(posedge hclk) begin
    if (rst) begin
      ctrl <= '0;
      error <= '0;
      irq_enable <= '0;
      idle_holdoff <= IDLE_HOLDOFF;
      irq <= 1'b0;
      error_ack <= '0;
    end else begin
      ctrl <= ctrl_next;
      error <= error_next;
      irq_enable <= irq_enable_next;
      idle_holdoff <= holdoff_next;
      irq <= |(error_next & irq_enable_next);
      error_ack <= error_req_sync;
    end
  end

  assign ctrl_enable = ctrl[0];
  assign ctrl_first = ctrl[1];
  assign ctrl_last = ctrl[2];

  // read data of bus-side registers
  always_comb begin
    case (index)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value = {29'd0, ctrl_next};
      REG_STATUS: read_value = {30'd0, status_idle_next, core_rst};
      REG_ERROR: read_value = {29'd0, error_next};
      REG_IRQ_ENABLE: read_value = {29'd0, irq_enable_next};
      default: read_value = '0;
    endcase
  end

  always_comb begin
    case (core_index)
      REG_GROUPS: snap_value = snap_groups;
      REG_DROPPED: snap_value = snap_dropped;
      REG_LAST_SENT: snap_value = {20'd0, snap_last_sent};
      REG_BLOCKS_IN: snap_value = snap_blocks_in;
      REG_FACTORS_IN: snap_value = snap_factors_in;
      default: snap_value = '0;
    endcase
  end

  // core-owned reads
  assign core_read_abort = core_read & core_rst;

  always_ff @(posedge hclk) begin
    if (rst | core_rst) begin
      request_holdoff <= REQUEST_HOLDOFF;
    end else if (request_holdoff != '0) begin
      request_holdoff <= request_holdoff - 3'd1;
    end
  end

  always_ff @(posedge hclk) begin
    if (rst) begin
      core_read <= 1'b0;
      core_index <= '0;
      captured <= 1'b0;
      hold_count <= '0;
      read_req <= 1'b0;
    end else if (start & !refused & !hwrite & core_owned) begin
      core_read <= 1'b1;
      core_index <= index;
      captured <= 1'b0;
    end else if (core_read_abort) begin
      core_read <= 1'b0;
      read_req <= 1'b0;
    end else if (core_read & !captured) begin
      // the request rises only while the acknowledge is low
      if (!read_req & !read_ack_sync & request_holdoff == '0) begin
        read_req <= 1'b1;
      end
      // the captured value waits for three more edges to see a core reset
      if (read_req & read_ack_sync) begin
        read_req <= 1'b0;
        captured <= 1'b1;
        hold_count <= 2'd2;
      end
    end else if (core_read) begin
      hold_count <= hold_count - 2'd1;
      if (hold_count == '0) begin
        core_read <= 1'b0;
      end
    end
  end

  // data phase control
  always_ff @(posedge hclk) begin
    if (rst) begin
      write_phase <= 1'b0;
      write_index <= '0;
      ctrl_wait <= 1'b0;
      ctrl_decide <= 1'b0;
      ctrl_data <= '0;
      ctrl_allowed <= '0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      write_phase <= start & !refused & hwrite & !ctrl_start;
      write_index <= index;
      ctrl_wait <= ctrl_start;
      ctrl_decide <= ctrl_wait;
      if (ctrl_wait) begin
        ctrl_data <= hwdata[2:0];
      end
      ctrl_allowed <= ctrl_allowed_next;
      error_first <= (start & refused) | core_read_abort;
      error_second <= error_first | ctrl_refused;
    end
  end

  always_ff @(posedge hclk) begin
    if (start & !hwrite) begin
      hrdata <= read_value;
    end else if (core_read & !captured & read_req & read_ack_sync) begin
      hrdata <= snap_value;
    end
  end

endmodule
