// ==============================================================================
//  agave_tb_ring.svh    Register ring master and response monitor
// ==============================================================================

  bit          ring_monitor_on   = 1'b0;
  bit          ring_tolerant     = 1'b0;
  bit          ring_outstanding  = 1'b0;
  int          ring_beat         = 0;
  logic [7:0]  ring_beats [4];
  int          ring_resp_count   = 0;
  logic [3:0]  ring_resp_op      = '0;
  logic [3:0]  ring_resp_hop     = '0;
  logic [7:0]  ring_resp_address = '0;
  logic [15:0] ring_resp_data    = '0;
  longint      ring_resp_cycle   = 0;
  longint      ring_last_beat    = 0;
  int          ring_latency_max  = 0;
  int          ring_latency_min  = 0;
  int          ring_not_ready    = 0;
  int          ring_accesses     = 0;

  // ------------------------------------------------------------------------------
  //  Response monitor
  // ------------------------------------------------------------------------------

  always @(negedge ring_clk) begin
    if (ring_monitor_on && ring_out_valid) begin
      ring_beats[ring_beat] = ring_out_data;
      if (ring_beat == 3) begin
        ring_beat         = 0;
        ring_resp_op      = ring_beats[0][7:4];
        ring_resp_hop     = ring_beats[0][3:0];
        ring_resp_address = ring_beats[1];
        ring_resp_data    = {ring_beats[2], ring_beats[3]};
        ring_resp_cycle   = ring_cycle;
        if (!ring_outstanding && !ring_tolerant)
          fail($sformatf("ring_out packet %h %h %h %h with no request outstanding",
                         ring_beats[0], ring_beats[1], ring_beats[2], ring_beats[3]));
        ring_resp_count++;
      end else begin
        ring_beat++;
      end
    end else begin
      if (ring_monitor_on && ring_beat != 0 && !ring_tolerant)
        fail($sformatf("ring_out packet cut after %0d beats", ring_beat));
      ring_beat = 0;
    end
  end

  // ------------------------------------------------------------------------------
  //  Request
  // ------------------------------------------------------------------------------

  // Beats change at the falling edge, half a cycle ahead of the capture edge.
  task automatic ring_drive_packet(input logic [3:0] op, input int hop, input logic [7:0] address,
                                   input logic [15:0] data);
    ring_in_valid = 1'b1;
    ring_in_data  = {op, 4'(hop)};
    @(negedge ring_clk);
    ring_in_data  = address;
    @(negedge ring_clk);
    ring_in_data  = data[15:8];
    @(negedge ring_clk);
    ring_in_data  = data[7:0];
    ring_last_beat = ring_cycle + 1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  // One access, with the ring otherwise idle. aligned means the caller is at a
  // falling edge and beat 0 goes out at once.
  task automatic ring_access(input logic [3:0] op, input int hop, input logic [7:0] address,
                             input logic [15:0] data, input bit aligned,
                             output logic [3:0] resp_op, output logic [15:0] resp_data,
                             output bit answered);
    int     count_before;
    longint sent_cycle;
    int     latency;

    if (!aligned) @(negedge ring_clk);
    count_before     = ring_resp_count;
    ring_outstanding = 1'b1;
    ring_drive_packet(op, hop, address, data);
    sent_cycle = ring_last_beat;

    while (ring_resp_count == count_before && ring_cycle - sent_cycle < longint'(RING_TIMEOUT))
      @(posedge ring_clk);

    answered         = ring_resp_count != count_before;
    ring_outstanding = 1'b0;
    resp_op          = ring_resp_op;
    resp_data        = ring_resp_data;
    ring_accesses++;
    if (!answered) return;

    latency = int'(ring_resp_cycle - sent_cycle);
    if (latency > ring_latency_max) ring_latency_max = latency;
    if (latency > RING_LATENCY_LIMIT)
      fail($sformatf("ring response to hop %0d address %h after %0d cycles, limit %0d",
                     hop, address, latency, RING_LATENCY_LIMIT));
    if (resp_op == OP_WRITE_RESP || resp_op == OP_READ_RESP) begin
      if (ring_latency_min == 0 || latency < ring_latency_min) ring_latency_min = latency;
      if (latency < RING_LATENCY_FLOOR)
        fail($sformatf("ring response to hop %0d address %h after %0d cycles, turnaround too short for the handshake",
                       hop, address, latency));
    end
    if ((resp_op == OP_WRITE_RESP || resp_op == OP_READ_RESP || resp_op == OP_NOT_READY) &&
        (ring_resp_hop != 4'h0 || ring_resp_address != address))
      fail($sformatf("ring response hop %0d address %h to a request for hop %0d address %h",
                     ring_resp_hop, ring_resp_address, hop, address));
    if (resp_op == OP_NOT_READY) begin
      ring_not_ready++;
      if (resp_data != 16'h0000) fail($sformatf("NOT_READY from hop %0d carries data %h", hop, resp_data));
    end
  endtask

  // ------------------------------------------------------------------------------
  //  Checked accesses
  // ------------------------------------------------------------------------------

  task automatic ring_write(input int hop, input logic [7:0] address, input logic [15:0] data);
    logic [3:0]  resp_op;
    logic [15:0] resp_data;
    bit          answered;
    ring_access(OP_WRITE, hop, address, data, 1'b0, resp_op, resp_data, answered);
    if (!answered)
      fail($sformatf("no response to a write of hop %0d address %h", hop, address));
    else if (resp_op != OP_WRITE_RESP || resp_data != data)
      fail($sformatf("write of hop %0d address %h data %h answered op %h data %h",
                     hop, address, data, resp_op, resp_data));
  endtask

  task automatic ring_read(input int hop, input logic [7:0] address, output logic [15:0] data);
    logic [3:0] resp_op;
    bit         answered;
    ring_access(OP_READ, hop, address, 16'h0000, 1'b0, resp_op, data, answered);
    if (!answered) begin
      fail($sformatf("no response to a read of hop %0d address %h", hop, address));
      data = 16'hXXXX;
    end else if (resp_op != OP_READ_RESP) begin
      fail($sformatf("read of hop %0d address %h answered op %h", hop, address, resp_op));
    end
  endtask

  task automatic ring_expect(input int hop, input logic [7:0] address, input logic [15:0] expected,
                             input string name);
    logic [15:0] value;
    ring_read(hop, address, value);
    if (value !== expected)
      fail($sformatf("%s: hop %0d address %h reads %h, expected %h", name, hop, address, value, expected));
  endtask

  // Writes CTRL and keeps the shadow used to re-enable a lane.
  task automatic lane_ctrl_write(input int lane_index, input logic [15:0] value);
    ring_write(lane_index + 1, LANE_CTRL, value);
    lane_ctrl_shadow[lane_index] = value;
  endtask

  // A request past the last node leaves ring_out unanswered, with its hop
  // reduced by nine.
  task automatic ring_check_passthrough(input int hop);
    logic [3:0]  resp_op;
    logic [15:0] resp_data;
    bit          answered;
    ring_access(OP_READ, hop, 8'h5C, 16'hC35A, 1'b0, resp_op, resp_data, answered);
    if (!answered || resp_op != OP_READ || int'(ring_resp_hop) != hop - 9 || ring_resp_address != 8'h5C ||
        resp_data != 16'hC35A)
      fail($sformatf("request for hop %0d left ring_out as op %h hop %0d address %h data %h", hop, resp_op,
                     ring_resp_hop, ring_resp_address, resp_data));
  endtask

  // A run of fewer than four beats is dropped, and the packet after it is
  // taken whole.
  task automatic ring_check_fragment(input int hop, input int beats);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    for (int beat = 0; beat < beats; beat++) begin
      ring_in_data = beat == 0 ? {OP_WRITE, 4'(hop)} : 8'h01;
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    wait_ring(3);
  endtask
