// One DMA context, holding the list cursor, bursts and block ring of a task. At
// start the context reads the list's first address back from the slot's window,
// then keeps the window filled one entry at a time and walks the list in bursts
// of up to 16 words that never cross a block, an entry or a 4 KB page. A write
// task reads memory into ring blocks the card side has freed, a read task writes
// the blocks the card side has filled, and a block counts once all of its data
// has arrived or been answered.

module cqe_dma_context
  import cqe_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Queue
  input  logic                  start,
  input  logic [4:0]            start_slot,
  input  logic                  start_read,
  input  logic [15:0]           start_blocks,
  input  logic                  abort_task,
  input  logic                  card_in_reset,
  output logic                  busy,
  output logic                  stopped,
  output logic                  done,
  output logic [3:0]            error,

  // Block counts
  input  logic [COUNT_BITS-1:0] core_count,
  input  logic [COUNT_BITS-1:0] card_count,
  input  logic [RING_BITS-1:0]  core_position,
  output logic                  block_done,
  output logic                  flush_request,
  input  logic                  flush_done,

  // List window
  output logic [4:0]            task_slot,
  output logic                  fetch_request,
  output logic [28:0]           fetch_address,
  output logic [3:0]            fetch_index,
  input  logic                  fetch_grant,
  input  logic                  fetch_done,
  input  logic                  fetch_dropped,
  input  logic                  fetch_error,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]           fetch_entry,
  // verilator lint_on UNUSEDSIGNAL
  output logic                  entry_request,
  output logic [3:0]            entry_index,
  input  logic                  entry_grant,
  input  logic                  entry_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]           entry_data,
  // verilator lint_on UNUSEDSIGNAL

  // Bursts
  output logic                  burst_request,
  output logic                  burst_write,
  output logic [29:0]           burst_address,
  output logic [3:0]            burst_length,
  output logic [3:0]            burst_block,
  output logic [6:0]            burst_word,
  input  logic                  burst_grant,
  input  logic                  read_beat,
  input  logic                  read_last,
  input  logic                  read_error,
  input  logic                  write_response,
  input  logic                  write_error,

  // Ring fill
  output logic [3:0]            fill_block,
  output logic [6:0]            fill_word,
  output logic                  zero_request,
  input  logic                  zero_grant,

  // Progress
  output logic                  progress_request,
  output logic [5:0]            progress_address,
  output logic [31:0]           progress_data,
  input  logic                  progress_grant
);

  localparam logic [3:0] FIRST_BLOCK = 4'(INDEX * RING_BLOCKS);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    RUN,
    STOP,
    FLUSH
  } state_t;

  state_t state;

  // Task
  logic        task_read;
  logic [15:0] task_blocks;
  logic        stop_now;
  logic        running;

  assign stop_now = abort_task | card_in_reset;
  assign running = (state == RUN) & ~stop_now;

  // Issue and receive positions
  logic [15:0]           issued_blocks;
  logic [COUNT_BITS-1:0] issue_count;
  logic [RING_BITS-1:0]  issue_position;
  logic [6:0]            issue_word;
  logic [COUNT_BITS-1:0] receive_count;
  logic [RING_BITS-1:0]  receive_position;
  logic [6:0]            receive_word;
  logic                  more_blocks;
  logic                  ring_ready;

  assign more_blocks = issued_blocks != task_blocks;
  assign ring_ready = task_read ? (card_count != issue_count)
                               : (issue_count - card_count < COUNT_BITS'(RING_BLOCKS));

  // List window and entry in use
  logic [4:0]  window_read;
  logic [4:0]  window_write;
  logic [22:0] fetch_left;
  logic        fetch_busy;
  logic        fetch_stop;
  logic [29:0] entry_address;
  logic [13:0] entry_words;
  logic [13:0] entry_offset;
  logic [15:0] entry_number;
  logic        entry_wait;
  logic        short_list;
  logic        need_entry;
  logic        window_empty;
  logic        window_full;

  assign need_entry = entry_words == 14'd0;
  assign window_empty = window_read == window_write;
  assign window_full = window_write - window_read == 5'd16;

  // Open bursts, each flagged when it ends a block
  logic [2:0] open_bursts;
  logic [3:0] block_ends;
  logic [3:0] ends_shifted;
  logic       burst_closed;
  logic       answered_block;

  // Burst length: the least of 16, the block, the entry and the 4 KB page
  logic [4:0] block_room;
  logic [4:0] page_room;
  logic [4:0] entry_room;
  logic [4:0] beats;
  logic [4:0] granted_beats;
  logic       issue_go;

  assign block_room = (issue_word[6:4] == 3'b111) ? 5'd16 - 5'(issue_word[3:0]) : 5'd16;
  assign page_room = (entry_address[9:4] == 6'h3F) ? 5'd16 - 5'(entry_address[3:0]) : 5'd16;
  assign entry_room = (entry_words[13:4] != 10'd0) ? 5'd16 : 5'(entry_words[3:0]);

  always_comb begin
    beats = block_room;
    if (page_room < beats) begin
      beats = page_room;
    end
    if (entry_room < beats) begin
      beats = entry_room;
    end
  end

  assign issue_go = running & ~short_list & ~need_entry & more_blocks & ring_ready & ~burst_request;
  assign granted_beats = 5'(burst_length) + 5'd1;

  // Issue step
  logic [7:0]  issue_sum;
  logic        block_end;
  logic        short_read_go;
  logic        short_write_go;
  logic        block_issued;
  logic [13:0] offset_next;

  assign issue_sum = {1'b0, issue_word} + 8'(granted_beats);
  assign block_end = burst_grant & issue_sum[7];
  assign short_read_go = running & short_list & task_read & more_blocks & (open_bursts == 3'd0) & ring_ready;
  assign short_write_go = running & short_list & ~task_read & more_blocks & ring_ready;
  assign block_issued = block_end | short_read_go | short_write_go;
  assign offset_next = burst_grant ? entry_offset + 14'(granted_beats) : entry_offset;

  // Burst completion
  assign burst_closed = task_read ? write_response : (read_beat & read_last);
  assign answered_block = write_response & block_ends[0];

  always_comb begin
    ends_shifted = burst_closed ? {1'b0, block_ends[3:1]} : block_ends;
    if (burst_grant) begin
      ends_shifted[burst_closed ? open_bursts[1:0] - 2'd1 : open_bursts[1:0]] = issue_sum[7];
    end
  end

  // Ring fill for write tasks, from R beats or zero words
  logic fill;
  logic filled_block;

  assign fill = read_beat | zero_grant;
  assign filled_block = fill & (receive_word == 7'd127);
  assign zero_request = running & short_list & ~task_read & (open_bursts == 3'd0)
                      & ((receive_count != issue_count) | (receive_word != issue_word));

  // Window reads and entry decode
  logic        entry_link;
  logic [13:0] entry_length;
  logic        list_ended;

  assign entry_link = entry_data[1];
  assign entry_length = entry_data[31:18];
  assign entry_request = ((state == LOAD) & ~entry_wait)
                       | (running & ~short_list & need_entry & more_blocks & ~entry_wait & ~window_empty);
  assign entry_index = window_read[3:0];
  assign list_ended = running & ~short_list & need_entry & more_blocks & ~entry_wait
                    & window_empty & fetch_stop;

  // Fetched entry decode
  logic        fetched_end;
  logic        fetched_link;
  logic [13:0] fetched_length;
  logic [7:0]  low_part;
  logic [7:0]  middle_part;
  logic [7:0]  middle_less;
  logic [7:0]  middle;
  logic        low_equal;
  logic        fetched_empty;
  logic        fetch_go;

  assign fetched_end = fetch_entry[0];
  assign fetched_link = fetch_entry[1];
  assign fetched_length = fetch_entry[31:18];
  assign fetch_go = running & ~fetch_stop & ~fetch_request & ~fetch_busy & ~window_full;
  assign fetch_index = window_write[3:0];

  // Completion
  logic quiet;
  logic finished;

  assign quiet = (open_bursts == 3'd0) & ~fetch_request & ~fetch_busy & ~entry_wait & ~progress_request;
  assign finished = quiet & ~more_blocks & (receive_count == issue_count) & (receive_word == issue_word)
                  & (task_read | (card_count == receive_count));

  // Flush
  //
  // A stopped write has the card count behind, and flush_request steps it up to
  // the core count. A stopped read has the card count ahead, so we drop the
  // blocks still in the ring by stepping the core count up instead, one block
  // once the previous step shows in core_count. Stepping the card count round
  // the 16 values would put the card's ring position 16 mod RING_BLOCKS ahead.
  logic drop_block;
  logic flushed;

  assign drop_block = (state == FLUSH) & task_read & (receive_count == core_count) & (core_count != card_count);
  assign flushed = task_read ? (core_count == card_count) : flush_done;

  // State
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      stopped <= 1'b0;
      done <= 1'b0;
      flush_request <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
            busy <= 1'b1;
          end
        end
        LOAD: begin
          if (stop_now) begin
            state <= STOP;
            stopped <= 1'b1;
          end else if (entry_valid) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (stop_now) begin
            state <= STOP;
            stopped <= 1'b1;
          end else if (finished) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
        STOP: begin
          if (quiet) begin
            state <= FLUSH;
            flush_request <= ~task_read;
          end
        end
        FLUSH: begin
          if (flushed) begin
            state <= IDLE;
            busy <= 1'b0;
            stopped <= 1'b0;
            done <= 1'b1;
            flush_request <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Task and error
  //
  // A task of no blocks is caught in LOAD from task_blocks, not at the start,
  // because the start has no time for the test behind the queue's select. No
  // other error can arise in the first LOAD cycle, and fetches wait for the
  // end of LOAD anyway.
  logic no_blocks;

  assign no_blocks = (state == LOAD) & (task_blocks == 16'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      task_slot <= '0;
      task_read <= 1'b0;
      task_blocks <= '0;
      error <= ERR_NONE;
    end else if (start && state == IDLE) begin
      task_slot <= start_slot;
      task_read <= start_read;
      task_blocks <= start_blocks;
      error <= ERR_NONE;
    end else if (error == ERR_NONE) begin
      if ((read_beat && read_error) || (write_response && write_error) || (fetch_done && fetch_error)) begin
        error <= ERR_AXI;
      end else if (no_blocks || list_ended || (entry_valid && state == RUN && !entry_link && entry_length == 14'd0)) begin
        error <= ERR_LIST;
      end
    end
  end

  // Issue side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_blocks <= '0;
      issue_count <= '0;
      issue_position <= '0;
      issue_word <= '0;
    end else if (start && state == IDLE) begin
      issued_blocks <= '0;
      issue_count <= core_count;
      issue_position <= core_position;
      issue_word <= '0;
    end else if (block_issued) begin
      issued_blocks <= issued_blocks + 1'b1;
      issue_count <= issue_count + 1'b1;
      issue_position <= ring_step(issue_position);
      issue_word <= '0;
    end else if (burst_grant) begin
      issue_word <= issue_sum[6:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_request <= 1'b0;
      burst_length <= '0;
    end else if (burst_grant || stop_now) begin
      burst_request <= 1'b0;
    end else if (issue_go) begin
      burst_request <= 1'b1;
      burst_length <= 4'(beats - 5'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_bursts <= '0;
      block_ends <= '0;
    end else begin
      block_ends <= ends_shifted;
      if (burst_grant && !burst_closed) begin
        open_bursts <= open_bursts + 1'b1;
      end else if (!burst_grant && burst_closed) begin
        open_bursts <= open_bursts - 1'b1;
      end
    end
  end

  // Receive side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_count <= '0;
      receive_position <= '0;
      receive_word <= '0;
    end else if (start && state == IDLE) begin
      receive_count <= core_count;
      receive_position <= core_position;
      receive_word <= '0;
    end else if (answered_block || short_read_go || drop_block) begin
      receive_count <= receive_count + 1'b1;
      receive_position <= ring_step(receive_position);
    end else if (fill) begin
      receive_word <= receive_word + 1'b1;
      if (filled_block) begin
        receive_count <= receive_count + 1'b1;
        receive_position <= ring_step(receive_position);
      end
    end
  end

  // Card reset since the start
  logic reset_stopped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_stopped <= 1'b0;
    end else if (card_in_reset && (state != IDLE || start)) begin
      reset_stopped <= 1'b1;
    end else if (state == IDLE) begin
      reset_stopped <= 1'b0;
    end
  end

  // Blocks completed while a task is stopped are counted too, since the flush
  // then levels the two counts wherever they stand. After a card reset we count
  // none, because the reset has already emptied both rings. A read burst answered
  // after the crossing reopens would otherwise put the core count ahead of the
  // card count, and the read flush would leave the two ring positions apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_done <= 1'b0;
    end else begin
      block_done <= (answered_block | short_read_go | filled_block | drop_block) & ~card_in_reset & ~reset_stopped;
    end
  end

  // Current entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_address <= '0;
      entry_words <= '0;
      entry_offset <= '0;
      entry_number <= '0;
      short_list <= 1'b0;
    end else if (start && state == IDLE) begin
      entry_words <= '0;
      entry_number <= '1;
      short_list <= 1'b0;
    end else if (burst_grant) begin
      entry_address <= entry_address + 30'(granted_beats);
      entry_words <= entry_words - 14'(granted_beats);
      entry_offset <= offset_next;
    end else if (list_ended) begin
      short_list <= 1'b1;
    end else if (entry_valid && state == RUN) begin
      entry_number <= entry_number + 1'b1;
      if (!entry_link) begin
        entry_address <= entry_data[63:34];
        entry_words <= entry_length;
        entry_offset <= '0;
        short_list <= entry_length == 14'd0;
      end
    end
  end

  // Window pointers and entry fetches
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_read <= '0;
      entry_wait <= 1'b0;
    end else begin
      if (start && state == IDLE) begin
        window_read <= '0;
      end else if (entry_valid && state == LOAD) begin
        window_read <= '0;
      end else if (entry_grant) begin
        window_read <= window_read + 1'b1;
      end
      if (entry_grant) begin
        entry_wait <= 1'b1;
      end else if (entry_valid) begin
        entry_wait <= 1'b0;
      end
    end
  end

  // Remaining length
  //
  // We take the length off fetch_left in the cycle before fetch_done, split at
  // bit 7 with the middle bits both with and without a borrow, because the
  // whole 24-bit subtraction and its tests did not fit in one cycle. The
  // entry's low word is there from its first beat, and fetch_left only changes
  // with fetch_done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_part <= '0;
      middle_part <= '0;
      middle_less <= '0;
      low_equal <= 1'b0;
      fetched_empty <= 1'b0;
    end else if (fetch_busy) begin
      low_part <= {1'b0, fetch_left[6:0]} - {1'b0, fetched_length[6:0]};
      middle_part <= {1'b0, fetch_left[13:7]} - {1'b0, fetched_length[13:7]};
      middle_less <= {1'b0, fetch_left[13:7]} - {1'b0, fetched_length[13:7]} - 8'd1;
      low_equal <= fetched_length == fetch_left[13:0];
      fetched_empty <= fetched_length == 14'd0;
    end
  end

  assign middle = low_part[7] ? middle_less : middle_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_write <= '0;
      fetch_address <= '0;
      fetch_left <= '0;
      fetch_stop <= 1'b1;
    end else if (start && state == IDLE) begin
      window_write <= '0;
      fetch_left <= {start_blocks, 7'd0};
      fetch_stop <= 1'b1;
    end else if (entry_valid && state == LOAD) begin
      fetch_address <= entry_data[63:35];
      fetch_stop <= task_blocks == 16'd0;
    end else if (fetch_done && fetch_error) begin
      fetch_stop <= 1'b1;
    end else if (fetch_done && fetched_link) begin
      window_write <= window_write + 1'b1;
      fetch_address <= fetch_entry[63:35];
      fetch_stop <= fetched_end;
    end else if (fetch_done) begin
      window_write <= window_write + 1'b1;
      fetch_address <= fetch_address + 1'b1;
      fetch_left <= {fetch_left[22:14] - 9'(middle[7]), middle[6:0], low_part[6:0]};
      fetch_stop <= fetched_end | fetched_empty | ((fetch_left[22:14] == 9'd0) & (middle[7] | low_equal));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_request <= 1'b0;
      fetch_busy <= 1'b0;
    end else begin
      if (fetch_grant || stop_now) begin
        fetch_request <= 1'b0;
      end else if (fetch_go) begin
        fetch_request <= 1'b1;
      end
      if (fetch_grant) begin
        fetch_busy <= 1'b1;
      end else if (fetch_done || fetch_dropped) begin
        fetch_busy <= 1'b0;
      end
    end
  end

  // Progress, taken where a block's last burst is issued
  logic        progress_step;
  logic [15:0] progress_entry;
  logic [13:0] progress_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      progress_request <= 1'b0;
      progress_step <= 1'b0;
      progress_entry <= '0;
      progress_offset <= '0;
    end else if (block_issued) begin
      progress_request <= 1'b1;
      progress_step <= 1'b0;
      progress_entry <= entry_number;
      progress_offset <= offset_next;
    end else if (progress_grant && !progress_step) begin
      progress_step <= 1'b1;
    end else if (progress_grant) begin
      progress_request <= 1'b0;
    end
  end

  assign progress_address = {task_slot, progress_step};
  assign progress_data = progress_step ? {16'd0, progress_offset, 2'b00} : {progress_entry, issued_blocks};

  // Burst and fill positions
  assign burst_write = task_read;
  assign burst_address = entry_address;
  assign burst_block = FIRST_BLOCK + 4'(issue_position);
  assign burst_word = issue_word;
  assign fill_block = FIRST_BLOCK + 4'(receive_position);
  assign fill_word = receive_word;

endmodule
