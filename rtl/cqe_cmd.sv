// CMD line engine. It takes one command at a time from the command channel or the
// execute channel, sends it with its CRC7, and checks the response (R1, R1b with
// busy, R2, R3 or none) before the line is free again. Every step waits for a
// clock that the card receives, clock_tick to drive and sample_tick to sample, so
// a stopped or divided card clock only slows a command down. For CMD46 and CMD47
// the engine also opens the data phase at the end bit and reports the response.

module cqe_cmd
  import cqe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    core_in_reset,

  input  logic                    cmd_valid,
  output logic                    cmd_accept,
  input  logic [5:0]              cmd_index,
  input  logic [31:0]             cmd_argument,
  input  logic [2:0]              cmd_response,
  output logic                    rsp_valid,
  output logic [31:0]             rsp_argument,
  output logic [119:0]            rsp_data,
  output logic [4:0]              rsp_status,

  input  logic                    exe_valid,
  input  logic                    exe_hold,
  output logic                    exe_accept,
  input  logic [4:0]              exe_slot,
  input  logic                    exe_read,
  input  logic [CONTEXT_BITS-1:0] exe_context,
  input  logic [15:0]             exe_blocks,
  input  logic [23:0]             busy_timeout,

  output logic                    phase_start,
  output logic                    phase_read,
  output logic [CONTEXT_BITS-1:0] phase_context,
  output logic [15:0]             phase_blocks,
  output logic                    phase_command_done,
  output logic                    phase_command_error,
  input  logic                    dat_idle,
  input  logic                    dat0_level,
  input  logic                    clock_tick,
  input  logic                    sample_tick,
  output logic                    cmd_busy,

  output logic                    phy_cmd_o,
  output logic                    phy_cmd_oe,
  input  logic                    phy_cmd_i
);

  typedef enum logic [2:0] {
    IDLE,
    SEND,
    WAIT,
    RECEIVE,
    BUSY,
    GAP
  } state_t;

  localparam logic [7:0] END_BIT = 8'd47;
  localparam logic [7:0] NCR_LIMIT = 8'd64;
  localparam logic [7:0] GAP_CLOCKS = 8'd8;
  localparam logic [7:0] BUSY_SKIP = 8'd2;
  localparam logic [5:0] ALL_ONES_INDEX = 6'h3F;

  function automatic logic [6:0] crc7_step(input logic [6:0] crc, input logic data);
    logic feedback;
    feedback = data ^ crc[6];
    return {crc[5:0], 1'b0} ^ (feedback ? 7'h09 : 7'h00);
  endfunction

  state_t       state;
  logic [7:0]   count;
  logic [37:0]  command;
  logic [6:0]   crc;
  logic [5:0]   expected_index;
  logic [2:0]   response_type;
  logic         execute;
  logic [119:0] response;
  logic [23:0]  busy_left;
  logic         cmd_in;
  logic [1:0]   driven;

  // CMD input
  //
  // The PHY also returns the bits we drive, so samples of clocks on which we
  // drove the line are ignored. Otherwise a last CRC bit of 0 would look like
  // the response start bit.
  logic listen;
  logic tick_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_in <= 1'b1;
      driven <= '0;
      tick_before <= 1'b0;
    end else begin
      cmd_in <= phy_cmd_i;
      driven <= {driven[0], phy_cmd_oe};
      tick_before <= clock_tick;
    end
  end

  assign listen = sample_tick & ~driven[1];

  // Arbitration
  logic pair_open;
  logic is_cmd48;
  logic pick_cmd;
  logic pick_exe;
  logic start;

  assign is_cmd48 = cmd_index == CMD_TASK_MANAGEMENT;
  assign start = state == IDLE && !core_in_reset;

  // The core holds executes back while single-task CMD48s are still to come
  assign pick_exe = start && exe_valid && !exe_hold && dat_idle && !pair_open && !(cmd_valid && is_cmd48);
  assign pick_cmd = start && cmd_valid && (is_cmd48 ? dat_idle : !pick_exe);
  assign cmd_accept = pick_cmd;
  assign exe_accept = pick_exe;

  // Started CMD44/45 pair
  // After CMD44 the next command on the line must be its CMD45, whatever the
  // CMD44 response, so an execute waits until the command channel sends again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_open <= 1'b0;
    end else if (core_in_reset) begin
      pair_open <= 1'b0;
    end else if (pick_cmd) begin
      pair_open <= cmd_index == CMD_TASK_PARAMS;
    end
  end

  // Send side
  logic [7:0] next_bit_index;
  logic       next_bit;
  logic       last_bit;

  assign next_bit_index = count + 8'd1;
  assign last_bit = count == END_BIT;

  always_comb begin
    if (next_bit_index == 8'd1) begin
      next_bit = 1'b1;
    end else if (next_bit_index < 8'd40) begin
      next_bit = command[37];
    end else if (next_bit_index < END_BIT) begin
      next_bit = crc[6];
    end else begin
      next_bit = 1'b1;
    end
  end

  // Receive side
  //
  // count runs down through the response, so every field sits at a fixed count
  // (payload 127..8 for R2 and 39..8 for the 48-bit types).
  logic       long_response;
  logic [7:0] header_end;
  logic       at_transmission;
  logic       at_index;
  logic       at_payload;
  logic       at_crc;
  logic       at_end;
  logic       feeds_crc;
  logic       shift_response;
  logic       got_error;
  logic       final_crc_error;
  logic       status_error;
  logic       execute_error;

  assign long_response = response_type == RESP_R2;
  assign header_end = long_response ? 8'd128 : 8'd40;
  assign at_transmission = count == header_end + 8'd6;
  assign at_index = count >= header_end && count < header_end + 8'd6;
  assign at_payload = count >= 8'd8 && count < header_end;
  assign at_crc = count >= 8'd1 && count < 8'd8;
  assign at_end = count == 8'd0;
  assign feeds_crc = count != 8'd0 && (!long_response || count < 8'd128);
  assign shift_response = state == RECEIVE && listen && at_payload;
  assign final_crc_error = response_type != RESP_R3 && crc != 7'd0;
  assign got_error = (|rsp_status) | final_crc_error | ~cmd_in;
  assign status_error = |response[31:19];
  assign execute_error = got_error | status_error;

  logic response_clk;

  cqe_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (shift_response),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  // Response fields and status have no reset, so a card reset leaves them as
  // they were. cqe_cdc may still be carrying the toggle of the last response to
  // the core when the reset asserts, and the core then takes these fields.
  always_ff @(posedge response_clk) begin
    response <= {response[118:0], cmd_in};
  end

  assign rsp_argument = response[31:0];
  assign rsp_data = response;

  // Response status
  //
  // rsp_status is cleared at the command's end bit rather than at accept. That
  // keeps the previous response intact while cqe_cdc takes it into the core
  // domain. The conditions follow the sequencer below.
  always_ff @(posedge clk) begin
    if (!core_in_reset && state == SEND && clock_tick && last_bit) begin
      rsp_status <= '0;
    end else if (!core_in_reset && listen) begin
      case (state)
        WAIT: begin
          if (cmd_in && count == NCR_LIMIT) begin
            rsp_status[RSP_TIMEOUT] <= 1'b1;
          end
        end

        RECEIVE: begin
          if ((at_transmission && cmd_in) || (at_index && cmd_in != expected_index[5])) begin
            rsp_status[RSP_INDEX_ERROR] <= 1'b1;
          end
          if ((at_crc && response_type == RESP_R3 && !cmd_in) || (at_end && final_crc_error)) begin
            rsp_status[RSP_CRC_ERROR] <= 1'b1;
          end
          if (at_end && !cmd_in) begin
            rsp_status[RSP_END_ERROR] <= 1'b1;
          end
        end

        BUSY: begin
          if (count >= BUSY_SKIP && !dat0_level && busy_left == 24'd0) begin
            rsp_status[RSP_BUSY_TIMEOUT] <= 1'b1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      command <= '0;
      crc <= '0;
      expected_index <= '0;
      response_type <= RESP_NONE;
      execute <= 1'b0;
      busy_left <= '0;
      rsp_valid <= 1'b0;
      phase_start <= 1'b0;
      phase_read <= 1'b0;
      phase_context <= '0;
      phase_blocks <= '0;
      phase_command_done <= 1'b0;
      phase_command_error <= 1'b0;
      phy_cmd_o <= 1'b1;
      phy_cmd_oe <= 1'b0;
    end else begin
      rsp_valid <= 1'b0;
      phase_start <= 1'b0;
      phase_command_done <= 1'b0;

      if (core_in_reset) begin
        state <= IDLE;
        phy_cmd_o <= 1'b1;
        phy_cmd_oe <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (pick_exe) begin
              command <= {exe_read ? CMD_EXECUTE_READ : CMD_EXECUTE_WRITE, 11'd0, exe_slot, 16'd0};
              expected_index <= exe_read ? CMD_EXECUTE_READ : CMD_EXECUTE_WRITE;
              response_type <= RESP_R1;
              phase_read <= exe_read;
              phase_context <= exe_context;
              phase_blocks <= exe_blocks;
            end else if (pick_cmd) begin
              command <= {cmd_index, cmd_argument};
              expected_index <= (cmd_response == RESP_R2 || cmd_response == RESP_R3) ? ALL_ONES_INDEX : cmd_index;
              response_type <= cmd_response;
            end
            if (pick_exe || pick_cmd) begin
              state <= SEND;
              count <= '0;
              crc <= '0;
              execute <= pick_exe;
              phy_cmd_o <= 1'b0;
              phy_cmd_oe <= 1'b1;
            end
          end

          SEND: begin
            if (clock_tick && last_bit) begin
              phy_cmd_o <= 1'b1;
              phy_cmd_oe <= 1'b0;
              phase_start <= execute;
              count <= '0;
              if (response_type == RESP_NONE) begin
                state <= GAP;
              end else begin
                state <= WAIT;
              end
            end else if (clock_tick) begin
              count <= next_bit_index;
              phy_cmd_o <= next_bit;
              if (next_bit_index >= 8'd2 && next_bit_index < 8'd40) begin
                command <= {command[36:0], 1'b0};
              end
              if (next_bit_index < 8'd40) begin
                crc <= crc7_step(crc, next_bit);
              end else begin
                crc <= {crc[5:0], 1'b0};
              end
            end
          end

          // Response start within 64 received clocks (Ncr)
          WAIT: begin
            if (listen && !cmd_in) begin
              state <= RECEIVE;
              count <= long_response ? 8'd134 : 8'd46;
              crc <= '0;
            end else if (listen && count == NCR_LIMIT) begin
              rsp_valid <= ~execute;
              phase_command_done <= execute;
              phase_command_error <= 1'b1;
              count <= '0;
              state <= GAP;
            end else if (listen) begin
              count <= count + 8'd1;
            end
          end

          RECEIVE: begin
            if (listen) begin
              count <= count - 8'd1;
              if (feeds_crc) begin
                crc <= crc7_step(crc, cmd_in);
              end
              if (at_index) begin
                expected_index <= {expected_index[4:0], 1'b0};
              end
              if (at_end) begin
                phase_command_done <= execute;
                phase_command_error <= execute_error;
                rsp_valid <= !execute && response_type != RESP_R1B;
                busy_left <= busy_timeout;
                // The card's clock that carries the end bit can still be ahead
                // when clocks are sparse (identification mode), so the gap then
                // counts one clock more.
                if ((!execute && response_type == RESP_R1B) || tick_before || clock_tick) begin
                  count <= '0;
                end else begin
                  count <= '1;
                end
                if (!execute && response_type == RESP_R1B) begin
                  state <= BUSY;
                end else begin
                  state <= GAP;
                end
              end
            end
          end

          // R1b busy on DAT0, checked from the third clock
          BUSY: begin
            if (listen && count < BUSY_SKIP) begin
              count <= count + 8'd1;
            end else if (listen && dat0_level) begin
              rsp_valid <= 1'b1;
              count <= '0;
              state <= GAP;
            end else if (listen && busy_left == 24'd0) begin
              rsp_valid <= 1'b1;
              count <= '0;
              state <= GAP;
            end else if (listen) begin
              busy_left <= busy_left - 24'd1;
            end
          end

          // Eight clocks between an end bit and the next command
          GAP: begin
            if (clock_tick && count == GAP_CLOCKS - 8'd1) begin
              rsp_valid <= response_type == RESP_NONE;
              state <= IDLE;
            end else if (clock_tick) begin
              count <= count + 8'd1;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_busy <= 1'b0;
    end else begin
      cmd_busy <= state != IDLE;
    end
  end

endmodule
