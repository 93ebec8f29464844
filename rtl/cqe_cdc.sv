// Crossing between the core domain and the card domain. Command, execute and
// timeout words are held in the sending domain and taken by the receiver on a
// synchronized toggle, responses and phase ends come back the same way, and block
// counts cross as Gray codes. Either reset closes the crossing in both domains,
// both sides' block counts return to 0, and each receiver re-bases its last-seen
// toggles before it opens again, so a reset never looks like a transfer.

module cqe_cdc
  import cqe_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    card_clk,
  input  logic                    card_rst_n,
  input  logic                    scan_en,

  // Core side
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic [5:0]              cmd_index,
  input  logic [31:0]             cmd_argument,
  input  logic [2:0]              cmd_response,
  output logic                    rsp_valid,
  output logic [31:0]             rsp_argument,
  output logic [119:0]            rsp_data,
  output logic [4:0]              rsp_status,
  input  logic                    exe_valid,
  output logic                    exe_ready,
  input  logic                    execute_hold,
  input  logic [4:0]              exe_slot,
  input  logic                    exe_read,
  input  logic [CONTEXT_BITS-1:0] exe_context,
  input  logic [15:0]             exe_blocks,
  output logic                    phase_end,
  output logic [3:0]              phase_error,
  output logic                    card_in_reset,
  output logic                    cmd_busy,
  output logic                    dat_busy,
  input  logic                    ident_mode,
  input  logic                    phy_reset,
  input  logic [23:0]             read_timeout,
  input  logic [23:0]             busy_timeout,
  input  logic [NUM_CONTEXTS-1:0] core_block_done,
  output logic [COUNT_BITS-1:0]   core_count [NUM_CONTEXTS],
  output logic [COUNT_BITS-1:0]   card_count_in_core [NUM_CONTEXTS],
  output logic [RING_BITS-1:0]    core_position [NUM_CONTEXTS],
  input  logic [NUM_CONTEXTS-1:0] flush_request,
  output logic [NUM_CONTEXTS-1:0] flush_done,

  // Card side
  output logic                    card_cmd_valid,
  input  logic                    card_cmd_accept,
  output logic [5:0]              card_cmd_index,
  output logic [31:0]             card_cmd_argument,
  output logic [2:0]              card_cmd_response,
  input  logic                    card_rsp_valid,
  input  logic [31:0]             card_rsp_argument,
  input  logic [119:0]            card_rsp_data,
  input  logic [4:0]              card_rsp_status,
  output logic                    card_exe_valid,
  output logic                    card_execute_hold,
  input  logic                    card_exe_accept,
  output logic [4:0]              card_exe_slot,
  output logic                    card_exe_read,
  output logic [CONTEXT_BITS-1:0] card_exe_context,
  output logic [15:0]             card_exe_blocks,
  input  logic                    card_phase_end,
  input  logic [3:0]              card_phase_error,
  output logic                    card_core_in_reset,
  output logic                    card_ident_mode,
  output logic                    card_phy_reset,
  output logic [23:0]             card_read_timeout,
  output logic [23:0]             card_busy_timeout,
  input  logic [NUM_CONTEXTS-1:0] card_block_done,
  output logic [COUNT_BITS-1:0]   card_count [NUM_CONTEXTS],
  output logic [COUNT_BITS-1:0]   core_count_in_card [NUM_CONTEXTS],
  output logic [RING_BITS-1:0]    card_position [NUM_CONTEXTS],
  input  logic                    card_cmd_busy,
  input  logic                    card_dat_busy
);

  // Toggles and counts pass three more flops after their synchronizer. The closed
  // flag has only its own synchronizer, which lets it mask them at least two
  // cycles before a reset of the sender can show up in them.
  localparam int LATE_STAGES = 3;
  localparam int COUNT_WIDTH = NUM_CONTEXTS * COUNT_BITS;
  localparam int TO_CARD_WIDTH = 3 + COUNT_WIDTH;
  localparam int TO_CORE_WIDTH = 2 + COUNT_WIDTH;
  localparam logic [23:0] TIMEOUT_RESET = 24'h00FFFF;

  function automatic logic [COUNT_BITS-1:0] gray_to_binary(input logic [COUNT_BITS-1:0] code);
    logic [COUNT_BITS-1:0] value;
    value[COUNT_BITS-1] = code[COUNT_BITS-1];
    for (int i = COUNT_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  // Open and closed state
  //
  // The flag of each domain is set asynchronously by either reset and released by
  // its own reset synchronizer, then synchronized once more before any use. The
  // core side also waits until it sees the card side open, because anything the
  // core sends earlier could be swallowed by the card's re-base.
  logic       both_rst_n;
  logic       core_link_n;
  logic       core_link;
  logic       card_up_in_core;
  logic       core_open;
  logic       card_link_n;
  logic       card_link;
  logic       core_up_in_card;
  logic       card_ready;
  logic [2:0] card_refill;
  logic       card_open;

  assign both_rst_n = core_rst_n & card_rst_n;

  cqe_reset_sync u_core_link_flag (
    .clk       (core_clk),
    .rst_n     (both_rst_n),
    .test_mode (1'b0),
    .rst_sync_n(core_link_n)
  );

  cqe_sync u_core_link_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (core_link_n),
    .q    (core_link)
  );

  cqe_sync u_card_up_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (card_refill[2]),
    .q    (card_up_in_core)
  );

  assign core_open = core_link & card_up_in_core;
  assign card_in_reset = ~core_open;

  cqe_reset_sync u_card_link_flag (
    .clk       (card_clk),
    .rst_n     (both_rst_n),
    .test_mode (1'b0),
    .rst_sync_n(card_link_n)
  );

  cqe_sync u_card_link_sync (
    .clk  (card_clk),
    .rst_n(card_rst_n),
    .d    (card_link_n),
    .q    (card_link)
  );

  cqe_sync u_core_up_sync (
    .clk  (card_clk),
    .rst_n(card_rst_n),
    .d    (core_link),
    .q    (core_up_in_card)
  );

  assign card_ready = card_link & core_up_in_card;

  // After its own reset the card side opens three cycles late, once its toggle and
  // count synchronizers hold the core's values again.
  always_ff @(posedge card_clk or negedge card_rst_n) begin
    if (!card_rst_n) begin
      card_refill <= '0;
    end else if (card_ready) begin
      card_refill <= {card_refill[1:0], 1'b1};
    end else begin
      card_refill <= '0;
    end
  end

  assign card_open = card_ready & card_refill[2];
  assign card_core_in_reset = ~card_open;

  // Core to card synchronizers
  logic                     cmd_toggle;
  logic                     exe_toggle;
  logic                     timeout_toggle;
  logic [COUNT_BITS-1:0]    core_gray [NUM_CONTEXTS];
  logic [TO_CARD_WIDTH-1:0] to_card;
  logic [TO_CARD_WIDTH-1:0] to_card_synced;
  logic [TO_CARD_WIDTH-1:0] to_card_late [LATE_STAGES];
  logic [NUM_CONTEXTS-1:0]  flush_hold;
  logic                     hold_level;
  logic [NUM_CONTEXTS-1:0]  flush_in_card;

  always_comb begin
    to_card[0] = cmd_toggle;
    to_card[1] = exe_toggle;
    to_card[2] = timeout_toggle;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      to_card[3 + c * COUNT_BITS +: COUNT_BITS] = core_gray[c];
    end
  end

  cqe_sync #(.WIDTH(TO_CARD_WIDTH)) u_to_card_sync (
    .clk  (card_clk),
    .rst_n(card_rst_n),
    .d    (to_card),
    .q    (to_card_synced)
  );

  always_ff @(posedge card_clk or negedge card_rst_n) begin
    if (!card_rst_n) begin
      for (int i = 0; i < LATE_STAGES; i++) begin
        to_card_late[i] <= '0;
      end
    end else begin
      to_card_late[0] <= to_card_synced;
      for (int i = 1; i < LATE_STAGES; i++) begin
        to_card_late[i] <= to_card_late[i-1];
      end
    end
  end

  cqe_sync #(.WIDTH(NUM_CONTEXTS + 3)) u_setting_sync (
    .clk  (card_clk),
    .rst_n(card_rst_n),
    .d    ({hold_level, flush_hold, phy_reset, ident_mode}),
    .q    ({card_execute_hold, flush_in_card, card_phy_reset, card_ident_mode})
  );

  // Card to core synchronizers
  logic                     rsp_toggle;
  logic                     phase_toggle;
  logic                     timeout_seen;
  logic                     timeout_ack;
  logic [COUNT_BITS-1:0]    card_gray [NUM_CONTEXTS];
  logic [TO_CORE_WIDTH-1:0] to_core;
  logic [TO_CORE_WIDTH-1:0] to_core_synced;
  logic [TO_CORE_WIDTH-1:0] to_core_late [LATE_STAGES];

  always_comb begin
    to_core[0] = rsp_toggle;
    to_core[1] = phase_toggle;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      to_core[2 + c * COUNT_BITS +: COUNT_BITS] = card_gray[c];
    end
  end

  cqe_sync #(.WIDTH(TO_CORE_WIDTH)) u_to_core_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (to_core),
    .q    (to_core_synced)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < LATE_STAGES; i++) begin
        to_core_late[i] <= '0;
      end
    end else begin
      to_core_late[0] <= to_core_synced;
      for (int i = 1; i < LATE_STAGES; i++) begin
        to_core_late[i] <= to_core_late[i-1];
      end
    end
  end

  cqe_sync #(.WIDTH(3)) u_status_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    ({timeout_seen, card_dat_busy, card_cmd_busy}),
    .q    ({timeout_ack, dat_busy, cmd_busy})
  );

  // Command channel
  logic cmd_load;
  logic cmd_clk;
  logic cmd_pending;
  logic rsp_event;

  assign cmd_ready = core_open & ~cmd_pending;
  assign cmd_load = cmd_valid & cmd_ready;

  cqe_clock_gate u_cmd_gate (
    .clk        (core_clk),
    .enable     (cmd_load),
    .test_enable(scan_en),
    .gated_clk  (cmd_clk)
  );

  // Held words have no reset. A core reset must not change a word whose toggle
  // may still be on its way to the card side, which only closes up to three
  // card cycles after the reset asserts.
  always_ff @(posedge cmd_clk) begin
    card_cmd_index <= cmd_index;
    card_cmd_argument <= cmd_argument;
    card_cmd_response <= cmd_response;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_toggle <= 1'b0;
      cmd_pending <= 1'b0;
    end else if (cmd_load) begin
      cmd_toggle <= ~cmd_toggle;
      cmd_pending <= 1'b1;
    end else if (!core_open || rsp_event) begin
      cmd_pending <= 1'b0;
    end
  end

  logic cmd_arrived;
  logic cmd_seen;

  assign cmd_arrived = to_card_late[LATE_STAGES-1][0];
  assign card_cmd_valid = card_open & (cmd_arrived ^ cmd_seen);

  always_ff @(posedge card_clk or negedge card_rst_n) begin
    if (!card_rst_n) begin
      cmd_seen <= 1'b0;
    end else if (!card_open || card_cmd_accept) begin
      cmd_seen <= cmd_arrived;
    end
  end

  // Responses
  //
  // cqe_cmd keeps its response fields unchanged from card_rsp_valid until its
  // next response starts, at least a whole command later, and a card reset
  // leaves them alone. We take them straight into core flops when the toggle
  // arrives.
  logic rsp_arrived;
  logic rsp_seen;
  logic rsp_clk;

  always_ff @(posedge card_clk or negedge card_rst_n) begin
    if (!card_rst_n) begin
      rsp_toggle <= 1'b0;
    end else if (card_rsp_valid) begin
      rsp_toggle <= ~rsp_toggle;
    end
  end

  assign rsp_arrived = to_core_late[LATE_STAGES-1][0];
  assign rsp_event = core_open & (rsp_arrived ^ rsp_seen);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rsp_seen <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      if (!core_open || rsp_event) begin
        rsp_seen <= rsp_arrived;
      end
      rsp_valid <= rsp_event;
    end
  end

  cqe_clock_gate u_rsp_gate (
    .clk        (core_clk),
    .enable     (rsp_event),
    .test_enable(scan_en),
    .gated_clk  (rsp_clk)
  );

  always_ff @(posedge rsp_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rsp_argument <= '0;
      rsp_data <= '0;
      rsp_status <= '0;
    end else begin
      rsp_argument <= card_rsp_argument;
      rsp_data <= card_rsp_data;
      rsp_status <= card_rsp_status;
    end
  end

  // Execute channel
  logic exe_load;
  logic exe_clk;
  logic exe_pending;
  logic phase_event;

  assign exe_ready = core_open & ~exe_pending;
  assign exe_load = exe_valid & exe_ready;

  cqe_clock_gate u_exe_gate (
    .clk        (core_clk),
    .enable     (exe_load),
    .test_enable(scan_en),
    .gated_clk  (exe_clk)
  );

  always_ff @(posedge exe_clk) begin
    card_exe_slot <= exe_slot;
    card_exe_read <= exe_read;
    card_exe_context <= exe_context;
    card_exe_blocks <= exe_blocks;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      exe_toggle <= 1'b0;
      exe_pending <= 1'b0;
    end else if (exe_load) begin
      exe_toggle <= ~exe_toggle;
      exe_pending <= 1'b1;
    end else if (!core_open || phase_event) begin
      exe_pending <= 1'b0;
    end
  end

  logic exe_arrived;
  logic exe_seen;

  assign exe_arrived = to_card_late[LATE_STAGES-1][1];
  assign card_exe_valid = card_open & (exe_arrived ^ exe_seen);

  always_ff @(posedge card_clk or negedge card_rst_n) begin
    if (!card_rst_n) begin
      exe_seen <= 1'b0;
    end else if (!card_open || card_exe_accept) begin
      exe_seen <= exe_arrived;
    end
  end

  // Phase ends, with the error code held by cqe_dat through a card reset
  logic phase_arrived;
  logic phase_seen;

  always_ff @(posedge card_clk or negedge card_rst_n) begin
    if (!card_rst_n) begin
      phase_toggle <= 1'b0;
    end else if (card_phase_end) begin
      phase_toggle <= ~phase_toggle;
    end
  end

  assign phase_arrived = to_core_late[LATE_STAGES-1][1];
  assign phase_event = core_open & (phase_arrived ^ phase_seen);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase_seen <= 1'b0;
      phase_end <= 1'b0;
      phase_error <= '0;
    end else begin
      if (!core_open || phase_event) begin
        phase_seen <= phase_arrived;
      end
      if (phase_event) begin
        phase_error <= card_phase_error;
      end
      phase_end <= phase_event;
    end
  end

  // Timeouts
  //
  // The core reloads its held copy whenever the card has taken the previous one
  // and the crossing is open. The card side then follows register writes, and
  // recovers from either reset, within one round trip. The held copy has no
  // reset and is not loaded while the core side is closed, so it stays as it
  // was while a toggle launched before a reset may still be crossing.
  logic        timeout_load;
  logic        timeout_hold_clk;
  logic [23:0] read_timeout_hold;
  logic [23:0] busy_timeout_hold;

  assign timeout_load = core_open & (timeout_ack == timeout_toggle);

  cqe_clock_gate u_timeout_hold_gate (
    .clk        (core_clk),
    .enable     (timeout_load),
    .test_enable(scan_en),
    .gated_clk  (timeout_hold_clk)
  );

  always_ff @(posedge timeout_hold_clk) begin
    read_timeout_hold <= read_timeout;
    busy_timeout_hold <= busy_timeout;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timeout_toggle <= 1'b0;
    end else if (timeout_load) begin
      timeout_toggle <= ~timeout_toggle;
    end
  end

  logic timeout_arrived;
  logic timeout_event;
  logic card_timeout_clk;

  assign timeout_arrived = to_card_late[LATE_STAGES-1][2];
  assign timeout_event = card_open & (timeout_arrived ^ timeout_seen);

  always_ff @(posedge card_clk or negedge card_rst_n) begin
    if (!card_rst_n) begin
      timeout_seen <= 1'b0;
    end else if (!card_open || timeout_event) begin
      timeout_seen <= timeout_arrived;
    end
  end

  cqe_clock_gate u_card_timeout_gate (
    .clk        (card_clk),
    .enable     (timeout_event),
    .test_enable(scan_en),
    .gated_clk  (card_timeout_clk)
  );

  always_ff @(posedge card_timeout_clk or negedge card_rst_n) begin
    if (!card_rst_n) begin
      card_read_timeout <= TIMEOUT_RESET;
      card_busy_timeout <= TIMEOUT_RESET;
    end else begin
      card_read_timeout <= read_timeout_hold;
      card_busy_timeout <= busy_timeout_hold;
    end
  end

  // Block counts
  //
  // Both sides hold their counts at 0 while closed, and after any reset the two
  // rings start empty together. A write flush steps the card count one code at a
  // time up to the core count. Each count has a ring position beside it that
  // steps and clears with it, so equal counts always name the same block.
  // Note that the card keeps seeing flush_request for a few cycles after the core
  // drops it, which is harmless because refilling a block takes far longer.
  logic [NUM_CONTEXTS-1:0] flush_step;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flush_hold <= '0;
      hold_level <= 1'b0;
    end else begin
      flush_hold <= flush_request;
      hold_level <= execute_hold;
    end
  end

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_context
    cqe_gray_counter #(.WIDTH(COUNT_BITS)) u_core_count (
      .clk  (core_clk),
      .rst_n(core_rst_n),
      .clear(~core_open),
      .step (core_block_done[c]),
      .gray (core_gray[c]),
      .count(core_count[c])
    );

    cqe_gray_counter #(.WIDTH(COUNT_BITS)) u_card_count (
      .clk  (card_clk),
      .rst_n(card_rst_n),
      .clear(~card_open),
      .step (card_block_done[c] | flush_step[c]),
      .gray (card_gray[c]),
      .count(card_count[c])
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        core_position[c] <= '0;
      end else if (!core_open) begin
        core_position[c] <= '0;
      end else if (core_block_done[c]) begin
        core_position[c] <= ring_step(core_position[c]);
      end
    end

    always_ff @(posedge card_clk or negedge card_rst_n) begin
      if (!card_rst_n) begin
        card_position[c] <= '0;
      end else if (!card_open) begin
        card_position[c] <= '0;
      end else if (card_block_done[c] || flush_step[c]) begin
        card_position[c] <= ring_step(card_position[c]);
      end
    end

    assign card_count_in_core[c] = core_open ? gray_to_binary(to_core_late[LATE_STAGES-1][2 + c * COUNT_BITS +: COUNT_BITS]) : '0;
    assign core_count_in_card[c] = card_open ? gray_to_binary(to_card_late[LATE_STAGES-1][3 + c * COUNT_BITS +: COUNT_BITS]) : '0;
    assign flush_step[c] = card_open & flush_in_card[c] & (card_count[c] != core_count_in_card[c]);
    assign flush_done[c] = flush_request[c] & (card_count_in_core[c] == core_count[c]);
  end

endmodule
