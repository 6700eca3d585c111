// Broadcaster and client windows

module ptu_broadcaster
  import ptu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [CLIENTS-1:0]            client_enable,

  // messages from the coalescer
  input  logic                          msg_valid,
  output logic                          msg_ready,
  input  logic [MSG_W-1:0]              msg_data,

  // broadcast events and window returns
  output logic                          bcast_valid,
  output logic [TAG_W-1:0]              bcast_tag,
  output logic                          bcast_eoe,
  input  logic [CLIENTS-1:0]            ack_taken,

  // clients 0 to 11, north edge
  output logic [EDGE_CLIENTS-1:0]       tlbn_inv_valid,
  output logic [EDGE_CLIENTS*MSG_W-1:0] tlbn_inv_data,
  input  logic [EDGE_CLIENTS-1:0]       tlbn_inv_credit,

  // clients 12 to 23, south edge
  output logic [EDGE_CLIENTS-1:0]       tlbs_inv_valid,
  output logic [EDGE_CLIENTS*MSG_W-1:0] tlbs_inv_data,
  input  logic [EDGE_CLIENTS-1:0]       tlbs_inv_credit
);

  localparam int WINDOW_W = $clog2(WINDOW + 1);

  logic [CLIENTS-1:0]       queue_ready;
  logic [CLIENTS-1:0]       window_room;
  logic [CLIENTS-1:0]       port_valid;
  logic [CLIENTS*MSG_W-1:0] port_data;
  logic [CLIENTS-1:0]       port_credit;

  // take a message
  logic take;

  assign msg_ready = &(~client_enable | (queue_ready & window_room));
  assign take = msg_valid & msg_ready;

  assign bcast_valid = take;
  assign bcast_tag = msg_data[MSG_TAG_LSB +: TAG_W];
  assign bcast_eoe = msg_data[MSG_EOE_BIT];

  // broadcast register
  logic             broadcast_valid;
  logic [MSG_W-1:0] broadcast_data;
  logic             broadcast_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= take;
    end
  end

  ptu_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (broadcast_clock)
  );

  always_ff @(posedge broadcast_clock) begin
    broadcast_data <= msg_data;
  end

  // Count a message into every enabled window when it is taken, so the one in
  // the broadcast register is already counted.
  logic [WINDOW_W-1:0] window      [CLIENTS];
  logic [WINDOW_W-1:0] window_next [CLIENTS];

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      window_next[c] = window[c] + WINDOW_W'(take) - WINDOW_W'(ack_taken[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (!rst_n || !client_enable[c]) begin
        window[c] <= '0;
        window_room[c] <= 1'b1;
      end else begin
        window[c] <= window_next[c];
        window_room[c] <= window_next[c] != WINDOW_W'(WINDOW);
      end
    end
  end

  // edge buses, lane c mod 12
  assign port_credit = {tlbs_inv_credit, tlbn_inv_credit};
  assign tlbn_inv_valid = port_valid[EDGE_CLIENTS-1:0];
  assign tlbs_inv_valid = port_valid[CLIENTS-1:EDGE_CLIENTS];
  assign tlbn_inv_data = port_data[EDGE_CLIENTS*MSG_W-1:0];
  assign tlbs_inv_data = port_data[CLIENTS*MSG_W-1:EDGE_CLIENTS*MSG_W];

  // port queues
  for (genvar c = 0; c < CLIENTS; c++) begin : client
    ptu_port_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .enable     (client_enable[c]),
      .push_valid (broadcast_valid),
      .push_data  (broadcast_data),
      .ready      (queue_ready[c]),
      .inv_valid  (port_valid[c]),
      .inv_data   (port_data[c*MSG_W +: MSG_W]),
      .inv_credit (port_credit[c])
    );
  end

endmodule
