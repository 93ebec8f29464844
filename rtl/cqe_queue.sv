// Task queue of Monal-CQE. Doorbells move slots through CMD44/45, CMD13 ready
// polling and a CMD46/47 commit into the execute channel, oldest first by
// doorbell order. A single command sequencer owns the command channel (CMD44,
// CMD45, CMD13, CMD48 and direct commands), while the execute pipeline runs
// on its own so that an execute is committed within 6 cycles of its trigger.

module cqe_queue
  import cqe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [NUM_SLOTS-1:0]    doorbell_set,
  input  logic [NUM_SLOTS-1:0]    completion_clear,
  input  logic                    discard_request,
  input  logic [4:0]              discard_slot,
  input  logic                    discard_whole,
  input  logic                    queue_enable,
  input  logic                    recovery_clear,
  input  logic [15:0]             poll_interval,
  input  logic [15:0]             card_address,
  input  logic                    direct_start,
  input  logic [5:0]              direct_index,
  input  logic [2:0]              direct_response,
  input  logic [31:0]             direct_argument,
  input  logic [4:0]              status_slot,
  output logic [NUM_SLOTS-1:0]    slot_busy,
  output logic [NUM_SLOTS-1:0]    completion,
  output logic [NUM_SLOTS-1:0]    task_error,
  output logic [15:0]             slot_status,
  output logic                    discard_accepted,
  output logic                    discard_refused,
  output logic                    discard_done,
  output logic                    discard_failed,
  output logic                    discard_busy,
  output logic                    recovery,
  output logic                    recovery_entered,
  output logic                    direct_busy,
  output logic                    direct_done,
  output logic [5:0]              direct_status,
  output logic [119:0]            direct_data,
  // The queue follows both lines through its own channels, and these busy
  // levels serve STATUS only
  // verilator lint_off UNUSEDSIGNAL
  input  logic                    cmd_busy,
  input  logic                    dat_busy,
  // verilator lint_on UNUSEDSIGNAL

  output logic                    desc_read_req,
  output logic [5:0]              desc_read_addr,
  input  logic                    desc_read_grant,
  input  logic                    desc_read_valid,
  input  logic [63:0]             desc_read_data,

  output logic                    cmd_valid,
  input  logic                    cmd_ready,
  output logic [5:0]              cmd_index,
  output logic [31:0]             cmd_argument,
  output logic [2:0]              cmd_response,
  input  logic                    rsp_valid,
  input  logic [31:0]             rsp_argument,
  input  logic [119:0]            rsp_data,
  input  logic [4:0]              rsp_status,

  output logic                    exe_valid,
  input  logic                    exe_ready,
  output logic                    execute_hold,
  output logic [4:0]              exe_slot,
  output logic                    exe_read,
  output logic [CONTEXT_BITS-1:0] exe_context,
  output logic [15:0]             exe_blocks,
  input  logic                    phase_end,
  input  logic [3:0]              phase_error,
  input  logic                    card_in_reset,

  output logic [NUM_CONTEXTS-1:0] context_start,
  output logic [4:0]              context_slot,
  output logic                    context_read,
  output logic [15:0]             context_blocks,
  output logic [NUM_CONTEXTS-1:0] context_abort,
  input  logic [NUM_CONTEXTS-1:0] context_busy,
  input  logic [NUM_CONTEXTS-1:0] context_done,
  input  logic [3:0]              context_error [NUM_CONTEXTS],
  output logic                    list_open,
  output logic [4:0]              list_slot,
  output logic [31:0]             list_address
);

  localparam int SLOT_BITS = $clog2(NUM_SLOTS);

  localparam logic [1:0] PHASE_PENDING = 2'd0;
  localparam logic [1:0] PHASE_QUEUED = 2'd1;
  localparam logic [1:0] PHASE_STAGED = 2'd2;
  localparam logic [1:0] PHASE_EXECUTING = 2'd3;

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_SELECT,
    SEQ_FETCH,
    SEQ_ISSUE,
    SEQ_WAIT
  } sequence_state_t;

  typedef enum logic [2:0] {
    KIND_PARAMS,
    KIND_ADDRESS,
    KIND_LIST,
    KIND_STATUS,
    KIND_DISCARD,
    KIND_DIRECT
  } command_kind_t;

  function automatic logic [SLOT_BITS-1:0] slot_index(input logic [NUM_SLOTS-1:0] onehot);
    slot_index = '0;
    for (int i = 0; i < NUM_SLOTS; i++) begin
      if (onehot[i]) begin
        slot_index = slot_index | SLOT_BITS'(i);
      end
    end
  endfunction

  function automatic logic [NUM_SLOTS-1:0] slot_decode(input logic [SLOT_BITS-1:0] index);
    slot_decode = NUM_SLOTS'(1) << index;
  endfunction

  function automatic logic [NUM_SLOTS-1:0] lowest_slot(input logic [NUM_SLOTS-1:0] request);
    lowest_slot = request & (~request + NUM_SLOTS'(1));
  endfunction

  function automatic logic [CONTEXT_BITS-1:0] context_index(input logic [NUM_CONTEXTS-1:0] onehot);
    context_index = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (onehot[c]) begin
        context_index = context_index | CONTEXT_BITS'(c);
      end
    end
  endfunction

  function automatic logic [CONTEXT_BITS-1:0] lowest_context(input logic [NUM_CONTEXTS-1:0] request);
    lowest_context = '0;
    for (int c = NUM_CONTEXTS - 1; c >= 0; c--) begin
      if (request[c]) begin
        lowest_context = CONTEXT_BITS'(c);
      end
    end
  endfunction

  function automatic logic [CONTEXT_BITS-1:0] highest_context(input logic [NUM_CONTEXTS-1:0] request);
    highest_context = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (request[c]) begin
        highest_context = CONTEXT_BITS'(c);
      end
    end
  endfunction

  // Slot fields
  logic [NUM_SLOTS-1:0] busy;
  logic [NUM_SLOTS-1:0] done;
  logic [NUM_SLOTS-1:0] ready;
  logic [NUM_SLOTS-1:0] discard_flag;
  logic [NUM_SLOTS-1:0] single_flag;
  logic [NUM_SLOTS-1:0] draining;
  logic [NUM_SLOTS-1:0] failed;
  logic [NUM_SLOTS-1:0] closing;
  logic [NUM_SLOTS-1:0] direction;
  logic [1:0]           phase [NUM_SLOTS];
  logic [3:0]           error [NUM_SLOTS];
  logic [15:0]          blocks [NUM_SLOTS];

  logic [NUM_SLOTS-1:0] live;
  logic [NUM_SLOTS-1:0] is_pending;
  logic [NUM_SLOTS-1:0] is_queued;
  logic [NUM_SLOTS-1:0] is_staged;
  logic [NUM_SLOTS-1:0] opened;
  logic [NUM_SLOTS-1:0] on_card;
  logic [NUM_SLOTS-1:0] discardable;
  logic [NUM_SLOTS-1:0] context_held;

  // Slot events
  logic [NUM_SLOTS-1:0] ring;
  logic [NUM_SLOTS-1:0] release_slot;
  logic [NUM_SLOTS-1:0] finish;
  logic [NUM_SLOTS-1:0] finish_discard;
  logic [NUM_SLOTS-1:0] finish_reset;
  logic [NUM_SLOTS-1:0] ready_mark;
  logic [NUM_SLOTS-1:0] discard_mark;
  logic [NUM_SLOTS-1:0] discard_vector;
  logic [NUM_SLOTS-1:0] abort_mark;
  logic [NUM_SLOTS-1:0] covered;
  logic [NUM_SLOTS-1:0] to_queued;
  logic [NUM_SLOTS-1:0] to_staged;
  logic [NUM_SLOTS-1:0] to_executing;
  logic [NUM_SLOTS-1:0] close_pick;
  logic [NUM_SLOTS-1:0] close_taken;

  // Completion bus, one slot with an error code a cycle
  logic                 bus_valid;
  logic [4:0]           bus_slot;
  logic [3:0]           bus_code;
  logic [NUM_SLOTS-1:0] bus_onehot;

  // Contexts
  logic [NUM_CONTEXTS-1:0] allocated;
  logic [NUM_CONTEXTS-1:0] linked;
  logic [NUM_CONTEXTS-1:0] started;
  logic [NUM_CONTEXTS-1:0] phase_over;
  logic [4:0]              owner [NUM_CONTEXTS];
  logic [3:0]              context_code [NUM_CONTEXTS];
  logic [NUM_CONTEXTS-1:0] context_free;
  logic [NUM_CONTEXTS-1:0] commit_here;
  logic [NUM_CONTEXTS-1:0] phase_here;
  logic [NUM_CONTEXTS-1:0] retire_ready;
  logic [NUM_CONTEXTS-1:0] retire_taken;
  logic [NUM_CONTEXTS-1:0] stage_abort;
  logic [NUM_CONTEXTS-1:0] chosen_context;
  logic [NUM_CONTEXTS-1:0] status_context;
  logic [NUM_CONTEXTS-1:0] retire_pick;
  logic [4:0]              retire_owner;
  logic [3:0]              retire_code;
  logic                    retire_go;
  logic                    any_free;

  // Execute pipeline
  logic [NUM_SLOTS-1:0]    executable;
  logic [NUM_SLOTS-1:0]    waiting;
  logic [NUM_SLOTS-1:0]    younger;
  logic [NUM_SLOTS-1:0]    eligible;
  logic [NUM_SLOTS-1:0]    eligible_q;
  logic                    eligible_any;
  logic [NUM_SLOTS-1:0]    arbiter_request;
  logic [NUM_SLOTS-1:0]    oldest;
  logic [4:0]              chosen_slot;
  logic [NUM_SLOTS-1:0]    chosen_onehot;
  logic [15:0]             chosen_blocks;
  logic                    chosen_valid;
  logic                    chosen_pair;
  logic                    chosen_stage;
  logic [NUM_SLOTS-1:0]    chosen_decode;
  logic                    chosen_staged;
  logic                    form;
  logic                    offer_q;
  logic                    start_context_q;
  logic [NUM_SLOTS-1:0]    exe_onehot;
  logic                    cancel;
  logic                    commit;
  logic                    hold_execute;
  logic                    gap_q;
  logic                    phase_busy;
  logic                    phase_take;
  logic                    bound_excuse;
  logic                    exe_clock;

  // Command sequencer
  sequence_state_t         state;
  command_kind_t           kind;
  logic                    channel_idle;
  logic                    idle;
  logic                    start_discard;
  logic                    start_whole;
  logic                    whole_go;
  logic                    single_wanted;
  logic                    single_go;
  logic                    held_commit;
  logic                    whole_in_channel;
  logic                    start_direct;
  logic                    start_poll;
  logic                    start_select;
  logic                    borrow;
  logic                    borrow_stage;
  logic                    pair_go;
  logic                    fetched;
  logic                    zero_blocks;
  logic                    params_load;
  logic                    address_load;
  logic                    list_load;
  logic                    response;
  logic                    response_fine;
  logic                    status_fine;
  logic                    params_done;
  logic                    params_fine;
  logic                    params_rejected;
  logic                    address_fine;
  logic                    pair_reject;
  logic                    pair_fail;
  logic                    poll_done;
  logic                    discard_end;
  logic                    discard_wanted;
  logic                    direct_end;
  logic                    direct_abandon;
  logic                    load_command;
  logic                    command_clock;
  logic [5:0]              next_index;
  logic [31:0]             next_argument;
  logic [2:0]              next_response;
  logic                    pair_active;
  logic [4:0]              pair_slot;
  logic [NUM_SLOTS-1:0]    pair_decode;
  logic [NUM_SLOTS-1:0]    pair_onehot;
  logic                    word_select;
  logic                    whole_pending;
  logic [15:0]             poll_count;
  logic                    poll_due;
  logic                    poll_wanted;
  logic                    poll_go;
  logic                    pair_turn;
  logic                    direct_pending;
  logic                    direct_clock;
  logic [4:0]              direct_result;
  logic                    recovery_seen;
  logic                    recovery_cause;
  logic                    recovery_leave;
  logic                    queue_stopped;

  // Staging
  logic [NUM_SLOTS-1:0]    stage_request;
  logic                    stage_hint;
  logic                    stage_go;
  logic [CONTEXT_BITS-1:0] stage_context;

  // Slot view
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_view
    assign is_pending[s] = live[s] & (phase[s] == PHASE_PENDING);
    assign is_queued[s] = live[s] & (phase[s] == PHASE_QUEUED);
    assign is_staged[s] = live[s] & (phase[s] == PHASE_STAGED);
    assign opened[s] = phase[s] != PHASE_PENDING;
  end

  assign live = busy & ~done;
  assign on_card = is_queued | is_staged;
  assign discardable = is_pending | on_card;

  assign slot_busy = busy;
  assign completion = done;
  assign task_error = failed;

  // Doorbells and completion clears
  assign ring = doorbell_set & ~busy & {NUM_SLOTS{queue_enable & ~recovery}};
  assign release_slot = completion_clear & done;

  cqe_age_matrix u_age (
    .clk    (clk),
    .rst_n  (rst_n),
    .enqueue(ring),
    .request(arbiter_request),
    .oldest (oldest),
    .waiting(waiting),
    .younger(younger)
  );

  // Contexts
  assign context_free = ~allocated & ~linked & ~context_busy;
  assign any_free = |context_free;
  assign retire_ready = linked & started & phase_over & ~allocated;
  assign retire_pick = retire_ready & ~(retire_ready - NUM_CONTEXTS'(1));
  assign retire_go = |retire_ready & ~pair_fail;

  always_comb begin
    retire_owner = '0;
    retire_code = ERR_NONE;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      retire_owner = retire_owner | ({5{retire_pick[c]}} & owner[c]);
      retire_code = retire_code | ({4{retire_pick[c]}} & context_code[c]);
    end
  end
  assign abort_mark = discard_vector & is_staged & ~discard_flag;

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_context
    assign commit_here[c] = commit & (exe_context == CONTEXT_BITS'(c));
    assign phase_here[c] = phase_take & (exe_context == CONTEXT_BITS'(c));
    assign retire_taken[c] = retire_go & retire_pick[c];
    assign stage_abort[c] = linked[c] & abort_mark[owner[c]];
    assign chosen_context[c] = linked[c] & (owner[c] == chosen_slot);
    assign status_context[c] = linked[c] & (owner[c] == status_slot);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        allocated[c] <= 1'b0;
        linked[c] <= 1'b0;
        started[c] <= 1'b0;
        phase_over[c] <= 1'b0;
        owner[c] <= '0;
        context_code[c] <= ERR_NONE;
      end else begin
        allocated[c] <= context_start[c] | (allocated[c] & ~context_done[c]);
        // A staged context that was never committed is free once its abort is done
        linked[c] <= context_start[c] | (linked[c] & ~retire_taken[c] & ~(context_done[c] & ~started[c]) & ~card_in_reset);
        started[c] <= commit_here[c] | (started[c] & ~retire_taken[c] & ~card_in_reset);
        phase_over[c] <= phase_here[c] | (phase_over[c] & ~retire_taken[c] & ~card_in_reset);
        if (context_start[c]) begin
          owner[c] <= context_slot;
        end
        // A phase error outranks the context's own error
        if (context_start[c]) begin
          context_code[c] <= ERR_NONE;
        end else if (phase_here[c] && phase_error != ERR_NONE) begin
          context_code[c] <= phase_error;
        end else if (context_done[c] && context_code[c] == ERR_NONE) begin
          context_code[c] <= context_error[c];
        end
      end
    end

    // The card side cannot finish a failed phase, so its context is stopped.
    // No abort goes to a context in its done cycle, since it would be idle
    // by the time the abort arrives.
    assign context_abort[c] = stage_abort[c]
                            | (((phase_here[c] & (phase_error != ERR_NONE)) | (card_in_reset & ~recovery_seen)) & allocated[c] & ~context_done[c]);
  end

  // Slots that hold a context
  always_comb begin
    context_held = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      context_held = context_held | (slot_decode(owner[c]) & {NUM_SLOTS{linked[c]}});
    end
  end

  // Completion bus, a failed pair ahead of a retiring context
  assign bus_valid = pair_fail | retire_go;
  assign bus_slot = pair_fail ? pair_slot : retire_owner;
  assign bus_code = pair_fail ? (pair_reject ? ERR_COMMAND : ERR_LIST) : retire_code;
  assign bus_onehot = slot_decode(bus_slot) & {NUM_SLOTS{bus_valid}};

  // Discard acceptance, in the cycle of the register write
  assign discard_vector = {NUM_SLOTS{discard_request}} & discardable & (discard_whole ? '1 : slot_decode(discard_slot));
  assign discard_accepted = |discard_vector;
  assign discard_refused = discard_request & ~discard_accepted;
  assign discard_mark = discard_vector & (on_card | pair_onehot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      whole_pending <= 1'b0;
    end else if (discard_whole & |discard_mark) begin
      whole_pending <= 1'b1;
    end else if (card_in_reset | (discard_end & cmd_argument[0])) begin
      whole_pending <= 1'b0;
    end
  end

  assign discard_wanted = whole_pending | |(discard_flag & ~draining);
  assign single_wanted = |(single_flag & ~draining);
  assign discard_busy = discard_wanted;

  // While a single-task CMD48 is wanted, the card side keeps back executes
  // committed under the hold, so these CMD48s reach the line first. The hold
  // never rises behind an execute committed without it, which then goes, and
  // once it falls it stays low until that execute's phase has ended, so the
  // card side never misses a short low.
  assign execute_hold = single_wanted & (held_commit | ~phase_busy | phase_take);
  assign covered = discard_flag & {NUM_SLOTS{discard_end}} & (cmd_argument[0] ? '1 : slot_decode(cmd_argument[20:16]));

  // Slot completion. A covered staged slot ends only once its aborted context
  // is free, because until then the context still names the slot as its owner
  // and a new task rung in the slot would take it over.
  assign finish_reset = live & {NUM_SLOTS{card_in_reset}};
  assign finish_discard = (discard_vector & is_pending & ~pair_onehot) | ((covered | draining) & ~context_held);
  assign finish = finish_reset | finish_discard | bus_onehot;

  // Slot state
  assign to_queued = pair_decode & {NUM_SLOTS{list_load}};
  assign to_staged = chosen_decode & {NUM_SLOTS{stage_go}};
  assign to_executing = exe_onehot & {NUM_SLOTS{commit}};
  assign ready_mark = {NUM_SLOTS{status_fine}} & rsp_argument & on_card;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      done <= '0;
      ready <= '0;
      discard_flag <= '0;
      single_flag <= '0;
      draining <= '0;
    end else begin
      busy <= ring | (busy & ~release_slot);
      done <= finish | (done & ~release_slot);
      ready <= (ready | ready_mark) & ~ring;
      discard_flag <= (discard_flag | discard_mark) & ~finish & ~ring;
      single_flag <= (single_flag | (discard_mark & {NUM_SLOTS{~discard_whole}})) & ~finish & ~ring;
      draining <= (draining | (covered & context_held)) & ~finish & ~ring;
    end
  end

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    logic result_clock;
    logic descriptor_clock;
    logic [3:0] slot_error;
    logic slot_failed;
    logic [15:0] slot_blocks;
    logic slot_direction;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase[s] <= PHASE_PENDING;
      end else if (ring[s] | close_taken[s]) begin
        phase[s] <= PHASE_PENDING;
      end else if (to_queued[s]) begin
        phase[s] <= PHASE_QUEUED;
      end else if (to_staged[s]) begin
        phase[s] <= PHASE_STAGED;
      end else if (to_executing[s]) begin
        phase[s] <= PHASE_EXECUTING;
      end
    end

    // Error code, written at the end of the task and cleared with the slot. A
    // task whose context retires in the first cycle of a card reset had
    // already ended, so it keeps its own code.
    cqe_clock_gate u_result_gate (
      .clk        (clk),
      .enable     (finish[s] | release_slot[s]),
      .test_enable(scan_en),
      .gated_clk  (result_clock)
    );

    always_ff @(posedge result_clock or negedge rst_n) begin
      if (!rst_n) begin
        slot_error <= ERR_NONE;
        slot_failed <= 1'b0;
      end else if (bus_onehot[s]) begin
        slot_error <= bus_code;
        slot_failed <= bus_code != ERR_NONE;
      end else if (finish_reset[s]) begin
        slot_error <= ERR_RESET;
        slot_failed <= 1'b1;
      end else if (finish_discard[s]) begin
        slot_error <= ERR_DISCARDED;
        slot_failed <= 1'b1;
      end else begin
        slot_error <= ERR_NONE;
        slot_failed <= 1'b0;
      end
    end

    // Block count and direction, loaded once when the slot is queued
    cqe_clock_gate u_descriptor_gate (
      .clk        (clk),
      .enable     (to_queued[s]),
      .test_enable(scan_en),
      .gated_clk  (descriptor_clock)
    );

    always_ff @(posedge descriptor_clock or negedge rst_n) begin
      if (!rst_n) begin
        slot_blocks <= '0;
        slot_direction <= 1'b0;
      end else begin
        slot_blocks <= desc_read_data[15:0];
        slot_direction <= desc_read_data[16];
      end
    end

    assign error[s] = slot_error;
    assign failed[s] = slot_failed;
    assign blocks[s] = slot_blocks;
    assign direction[s] = slot_direction;
  end

  // List close, one slot a cycle behind any list open. A slot that has left
  // PENDING keeps its phase after it ends until its list is closed.
  assign closing = opened & ~live;
  assign close_pick = lowest_slot(closing);
  assign close_taken = close_pick & {NUM_SLOTS{~list_load}};
  assign list_open = list_load;
  assign list_slot = list_load ? pair_slot : slot_index(close_pick);
  assign list_address = desc_read_data[63:32];

  // Eligible set, oldest pick and offer. A ready task that waits for a
  // context holds back every younger one, so that a staged write cannot
  // overtake an older read whose context is still draining. A queued task
  // waits only while no context is free, and that test is applied after the
  // age matrix to keep the context state off its inputs.
  //
  // The form stage rechecks the chosen slot against executable, which leaves
  // the age clause out to keep the age matrix off the form path. A held-back
  // task is never chosen, and one that is held back after its choice can
  // still be formed in the next two cycles, as with the age order itself.
  assign executable = ready & ~discard_flag & ((is_queued & {NUM_SLOTS{any_free}}) | is_staged);
  assign waiting = ready & ~discard_flag & is_queued;
  assign eligible = executable & ~(younger & {NUM_SLOTS{~any_free}});
  assign arbiter_request = borrow ? is_pending : borrow_stage ? stage_request : eligible_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible_q <= '0;
      eligible_any <= 1'b0;
      chosen_slot <= '0;
      chosen_onehot <= '0;
      chosen_valid <= 1'b0;
      chosen_pair <= 1'b0;
      chosen_stage <= 1'b0;
    end else begin
      eligible_q <= eligible;
      eligible_any <= |eligible;
      chosen_slot <= slot_index(oldest);
      chosen_onehot <= oldest;
      chosen_valid <= |arbiter_request;
      chosen_pair <= borrow;
      chosen_stage <= borrow_stage;
    end
  end

  // The block count is selected by the one-hot choice, because the decode and
  // fan-out of chosen_slot left too little time for a context's start behind it
  always_comb begin
    chosen_blocks = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      chosen_blocks = chosen_blocks | ({16{chosen_onehot[s]}} & blocks[s]);
    end
  end

  assign chosen_staged = is_staged[chosen_slot];
  assign chosen_decode = slot_decode(chosen_slot);
  assign whole_in_channel = (state == SEQ_ISSUE) & (kind == KIND_DISCARD) & cmd_argument[0];
  assign hold_execute = start_whole | whole_in_channel | gap_q;
  assign form = chosen_valid & ~chosen_pair & ~chosen_stage & executable[chosen_slot] & ~phase_busy & ~offer_q & ~hold_execute & ~card_in_reset & ~recovery;

  cqe_clock_gate u_execute_gate (
    .clk        (clk),
    .enable     (form),
    .test_enable(scan_en),
    .gated_clk  (exe_clock)
  );

  always_ff @(posedge exe_clock or negedge rst_n) begin
    if (!rst_n) begin
      exe_slot <= '0;
      exe_read <= 1'b0;
      exe_context <= '0;
      exe_blocks <= '0;
      start_context_q <= 1'b0;
    end else begin
      exe_slot <= chosen_slot;
      exe_read <= direction[chosen_slot];
      exe_context <= chosen_staged ? context_index(chosen_context) : lowest_context(context_free);
      exe_blocks <= chosen_blocks;
      start_context_q <= ~chosen_staged;
    end
  end

  // Commit, withdrawn by any discard of the slot
  assign exe_onehot = slot_decode(exe_slot);
  assign cancel = |(exe_onehot & discard_flag) | (discard_request & (discard_whole | (discard_slot == exe_slot)));
  assign exe_valid = offer_q & ~cancel & ~card_in_reset;
  assign commit = exe_valid & exe_ready;

  // A whole-queue CMD48 leaves the core at least three cycles ahead of the
  // next execute, so the card side always sees it first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_q <= 1'b0;
      gap_q <= 1'b0;
      held_commit <= 1'b0;
    end else begin
      offer_q <= form | (offer_q & ~commit & ~cancel & ~card_in_reset);
      gap_q <= whole_in_channel & cmd_ready;
      held_commit <= (commit & execute_hold) | (held_commit & execute_hold & phase_busy & ~card_in_reset);
    end
  end

  assign bound_excuse = commit | discard_accepted | card_in_reset | recovery | (offer_q & ~exe_ready) | (cmd_valid & ~cmd_ready & (kind == KIND_DISCARD));

  // Data phase
  assign phase_take = phase_end & phase_busy & ~card_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_busy <= 1'b0;
    end else begin
      phase_busy <= commit | (phase_busy & ~phase_take & ~card_in_reset);
    end
  end

  // Context start, shared by the commit and the stager
  always_comb begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      context_start[c] = (commit & start_context_q & (exe_context == CONTEXT_BITS'(c)))
                       | (stage_go & (stage_context == CONTEXT_BITS'(c)));
    end
  end

  // The stager starts a context only while no execute is offered, so the
  // payload follows offer_q rather than the later stage_go
  assign context_slot = offer_q ? exe_slot : chosen_slot;
  assign context_read = exe_read & offer_q;
  assign context_blocks = offer_q ? exe_blocks : chosen_blocks;

  // Write staging of the oldest queued write that the card has not reported
  // ready yet. A spare context always stays free for the execute, and at most
  // NUM_CONTEXTS - 2 contexts hold staged writes.
  if (NUM_CONTEXTS > 2) begin : g_stage
    logic stage_room;
    logic two_free;
    logic [NUM_CONTEXTS-1:0] staged;
    logic [CONTEXT_BITS:0] staged_count;

    assign staged = linked & ~started;

    always_comb begin
      staged_count = '0;
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        staged_count = staged_count + {{CONTEXT_BITS{1'b0}}, staged[c]};
      end
    end

    assign two_free = |(context_free & (context_free - NUM_CONTEXTS'(1)));
    // A discarded staged task still counts until its slot has ended
    assign stage_room = two_free & (staged_count < (CONTEXT_BITS + 1)'(NUM_CONTEXTS - 2)) & ~|(is_staged & discard_flag);
    assign stage_request = is_queued & ~ready & ~discard_flag & ~direction;
    assign stage_context = highest_context(context_free);

    // The choice is only checked for room here. A discard of the chosen slot
    // cancels it in either cycle, and it cannot leave QUEUED in between.
    assign stage_go = chosen_stage & chosen_valid & stage_room & ~offer_q & ~discard_request & ~card_in_reset;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_hint <= 1'b0;
      end else begin
        stage_hint <= stage_room & |stage_request;
      end
    end
  end else begin : g_no_stage
    assign stage_hint = 1'b0;
    assign stage_request = '0;
    assign stage_go = 1'b0;
    assign stage_context = '0;
  end

  // Command sequencer
  assign channel_idle = (state == SEQ_IDLE) & ~card_in_reset;

  // Recovery stops the queue's own commands, while direct commands still run
  assign queue_stopped = recovery | recovery_cause;
  assign idle = channel_idle & ~queue_stopped;

  // A due CMD13 gives way to a waiting pair once, so that polls at a short
  // interval cannot hold CMD44 back for good
  assign poll_due = poll_count == '0;
  assign poll_wanted = |(on_card & ~ready & ~discard_flag);
  assign poll_go = poll_due & poll_wanted & ~(pair_turn & |is_pending);

  // CMD48 waits for the DAT bus and for the end of a data phase that could
  // still fail into recovery. A single-task CMD48 also goes while the only
  // execute in the pipeline is held back at the card side. A whole-queue
  // CMD48 would remove a task whose execute is committed, so it goes only at
  // a phase end, ahead of the next commit, or with nothing in the pipeline.
  assign whole_go = phase_take | (~phase_busy & ~offer_q & ~eligible_any & ~(chosen_valid & ~chosen_pair & ~chosen_stage));
  assign single_go = phase_take | ~phase_busy | held_commit;
  assign start_whole = idle & whole_pending & whole_go;
  assign start_discard = start_whole | (idle & single_wanted & single_go);
  assign start_direct = channel_idle & ~start_discard & direct_pending;
  assign start_poll = idle & ~discard_wanted & ~direct_pending & poll_go;
  assign start_select = idle & ~discard_wanted & ~direct_pending & ~poll_go & |is_pending;

  // The pending and staging choices borrow the arbiter when no execute needs it
  assign borrow = (state == SEQ_SELECT) & ~chosen_pair & (~eligible_any | phase_busy);
  assign borrow_stage = (state != SEQ_SELECT) & ~chosen_stage & stage_hint & ~discard_request & ~recovery & (~eligible_any | phase_busy);
  assign pair_go = (state == SEQ_SELECT) & chosen_pair & is_pending[chosen_slot] & ~discard_vector[chosen_slot]
                 & ~discard_wanted & ~direct_pending & ~card_in_reset & ~queue_stopped;

  assign fetched = (state == SEQ_FETCH) & desc_read_valid & ~card_in_reset;
  assign zero_blocks = desc_read_data[15:0] == 16'd0;
  assign params_load = fetched & (kind == KIND_PARAMS) & ~zero_blocks;
  assign address_load = fetched & (kind == KIND_ADDRESS);
  assign list_load = fetched & (kind == KIND_LIST);

  assign response = (state == SEQ_WAIT) & rsp_valid & ~card_in_reset;
  assign response_fine = rsp_status == 5'd0;
  assign params_done = response & (kind == KIND_PARAMS);
  assign params_fine = params_done & response_fine & ~|rsp_argument[31:19];
  assign address_fine = response & (kind == KIND_ADDRESS) & response_fine & ~|rsp_argument[31:19] & ~params_rejected;
  assign pair_reject = response & (kind == KIND_ADDRESS) & ~address_fine;
  assign pair_fail = pair_reject | (fetched & (kind == KIND_PARAMS) & zero_blocks);
  assign poll_done = response & (kind == KIND_STATUS);
  assign status_fine = poll_done & response_fine;
  assign discard_end = response & (kind == KIND_DISCARD);
  assign direct_abandon = card_in_reset & (kind == KIND_DIRECT) & ((state == SEQ_ISSUE) | (state == SEQ_WAIT));
  assign direct_end = (response & (kind == KIND_DIRECT)) | direct_abandon;

  assign discard_done = discard_end;
  assign discard_failed = discard_end & ~(response_fine & ~|rsp_argument[31:19]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      kind <= KIND_STATUS;
    end else if (card_in_reset) begin
      state <= SEQ_IDLE;
    end else begin
      case (state)
        SEQ_IDLE: begin
          if (start_discard) begin
            state <= SEQ_ISSUE;
            kind <= KIND_DISCARD;
          end else if (start_direct) begin
            state <= SEQ_ISSUE;
            kind <= KIND_DIRECT;
          end else if (start_poll) begin
            state <= SEQ_ISSUE;
            kind <= KIND_STATUS;
          end else if (start_select) begin
            state <= SEQ_SELECT;
          end
        end
        // An eligible task keeps the arbiter while recovery holds its
        // execute back, so the choice is dropped to let direct commands in
        SEQ_SELECT: begin
          if (pair_go) begin
            state <= SEQ_FETCH;
            kind <= KIND_PARAMS;
          end else if (chosen_pair | recovery) begin
            state <= SEQ_IDLE;
          end
        end
        SEQ_FETCH: begin
          if (desc_read_valid) begin
            state <= (params_load | address_load) ? SEQ_ISSUE : SEQ_IDLE;
          end
        end
        SEQ_ISSUE: begin
          if (cmd_ready) begin
            state <= SEQ_WAIT;
          end
        end
        SEQ_WAIT: begin
          if (params_done) begin
            state <= SEQ_FETCH;
            kind <= KIND_ADDRESS;
          end else if (address_fine) begin
            state <= SEQ_FETCH;
            kind <= KIND_LIST;
          end else if (rsp_valid) begin
            state <= SEQ_IDLE;
          end
        end
        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  assign cmd_valid = state == SEQ_ISSUE;

  // Pair in flight and its descriptor reads
  //
  // CMD45 follows CMD44 even when the CMD44 response failed, because the card
  // rejects any other command in between. The slot then ends with error 1 at
  // the CMD45 response.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_active <= 1'b0;
      pair_slot <= '0;
      word_select <= 1'b0;
      desc_read_req <= 1'b0;
      params_rejected <= 1'b0;
    end else begin
      if (pair_go) begin
        pair_slot <= chosen_slot;
      end
      if (params_done) begin
        params_rejected <= ~params_fine;
      end
      pair_active <= pair_go | (pair_active & ~list_load & ~pair_fail & ~card_in_reset);
      word_select <= params_done | (word_select & ~address_fine & ~pair_go);
      desc_read_req <= pair_go | params_done | address_fine | (desc_read_req & ~desc_read_grant & ~card_in_reset);
    end
  end

  assign pair_decode = slot_decode(pair_slot);
  assign pair_onehot = pair_decode & {NUM_SLOTS{pair_active}};
  assign desc_read_addr = {pair_slot, word_select};

  // Command payload
  assign load_command = start_discard | start_direct | start_poll | params_load | address_load;

  always_comb begin
    next_index = CMD_SEND_STATUS;
    next_argument = {card_address, 1'b1, 15'd0};
    next_response = RESP_R1;
    if (start_discard) begin
      next_index = CMD_TASK_MANAGEMENT;
      next_argument = start_whole ? 32'd1 : {11'd0, slot_index(lowest_slot(single_flag & ~draining)), 16'd2};
      next_response = RESP_R1B;
    end else if (start_direct) begin
      next_index = direct_index;
      next_argument = direct_argument;
      next_response = direct_response;
    end else if (params_load) begin
      next_index = CMD_TASK_PARAMS;
      next_argument = {desc_read_data[17:16], 9'd0, pair_slot, desc_read_data[15:0]};
    end else if (address_load) begin
      next_index = CMD_TASK_ADDRESS;
      next_argument = desc_read_data[31:0];
    end
  end

  cqe_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (load_command),
    .test_enable(scan_en),
    .gated_clk  (command_clock)
  );

  always_ff @(posedge command_clock or negedge rst_n) begin
    if (!rst_n) begin
      cmd_index <= '0;
      cmd_argument <= '0;
      cmd_response <= RESP_NONE;
    end else begin
      cmd_index <= next_index;
      cmd_argument <= next_argument;
      cmd_response <= next_response;
    end
  end

  // Poll timer, counting from the last CMD13 response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      poll_count <= '0;
    end else if (poll_done) begin
      poll_count <= poll_interval;
    end else if (!poll_due) begin
      poll_count <= poll_count - 16'd1;
    end
  end

  // Pair's turn after a CMD13
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_turn <= 1'b0;
    end else begin
      pair_turn <= start_poll | (pair_turn & ~pair_go);
    end
  end

  // Direct commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direct_pending <= 1'b0;
      direct_busy <= 1'b0;
      direct_result <= '0;
    end else begin
      direct_pending <= (direct_pending | direct_start) & ~start_direct;
      direct_busy <= direct_start | (direct_busy & ~direct_end);
      // A command lost to a card reset reads as a timeout
      if (direct_abandon) begin
        direct_result <= 5'd1 << RSP_TIMEOUT;
      end else if (direct_end) begin
        direct_result <= rsp_status;
      end
    end
  end

  assign direct_done = direct_end;
  assign direct_status = {direct_result, direct_busy};

  cqe_clock_gate u_direct_gate (
    .clk        (clk),
    .enable     (response & (kind == KIND_DIRECT)),
    .test_enable(scan_en),
    .gated_clk  (direct_clock)
  );

  // Only the low word depends on the response type
  always_ff @(posedge direct_clock or negedge rst_n) begin
    if (!rst_n) begin
      direct_data <= '0;
    end else begin
      direct_data[119:32] <= rsp_data[119:32];
      direct_data[31:0] <= (cmd_response == RESP_R2) ? rsp_data[31:0] : rsp_argument;
    end
  end

  // Recovery
  //
  // A failed CMD46/47 response and the phase ends that the engine decides on
  // its own leave the card in a data, receive or programming state, so the
  // queue stops until software has brought the card back to transfer. A read
  // CRC error does not, since the card still sends every block.
  assign recovery_cause = phase_take & ((phase_error == ERR_COMMAND) | (phase_error == ERR_DATA_TIMEOUT)
                                      | (phase_error == ERR_WRITE_STATUS) | (phase_error == ERR_BUSY_TIMEOUT));
  assign recovery_leave = recovery & recovery_clear & ~card_in_reset & ~recovery_cause;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recovery <= 1'b1;
      recovery_seen <= 1'b0;
    end else begin
      recovery <= card_in_reset | recovery_cause | (recovery & ~recovery_clear);
      recovery_seen <= card_in_reset;
    end
  end

  assign recovery_entered = (card_in_reset & ~recovery_seen) | recovery_cause;

  // Status word of one slot
  always_comb begin
    logic [1:0] status_phase;
    status_phase = phase[status_slot];
    slot_status = '0;
    if (done[status_slot]) begin
      slot_status[2:0] = SLOT_DONE;
    end else if (busy[status_slot]) begin
      case (status_phase)
        PHASE_PENDING: slot_status[2:0] = SLOT_PENDING;
        PHASE_QUEUED: slot_status[2:0] = ready[status_slot] ? SLOT_READY : SLOT_QUEUED;
        PHASE_STAGED: slot_status[2:0] = SLOT_STAGED;
        default: slot_status[2:0] = SLOT_EXECUTING;
      endcase
    end
    slot_status[4] = ready[status_slot];
    slot_status[5] = discard_flag[status_slot];
    slot_status[10:8] = context_index(status_context);
    slot_status[11] = |status_context;
    slot_status[15:12] = error[status_slot];
  end

  // Protocol checks. An accepted discard starts a new count of its own and
  // excuses the older ones, and so do a card reset and any cycle in which the
  // crossing holds the queue back. Recovery excuses every count while it is
  // set, and the edge that clears it starts a new one.
  // verilator lint_off SYNCASYNCNET
  execute_bound: assert property (@(posedge clk) disable iff (!rst_n)
    !($past(status_fine | phase_take | discard_accepted | recovery_leave, 6)
      && $past(|eligible & ~phase_busy, 5)
      && !$past(bound_excuse, 5)
      && !$past(bound_excuse, 4)
      && !$past(bound_excuse, 3)
      && !$past(bound_excuse, 2)
      && !$past(bound_excuse, 1)
      && !bound_excuse));

  execute_alone: assert property (@(posedge clk) disable iff (!rst_n)
    !(commit && phase_busy));

  whole_discard_with_idle_bus: assert property (@(posedge clk) disable iff (!rst_n)
    !(cmd_valid && cmd_ready && cmd_index == CMD_TASK_MANAGEMENT && cmd_argument[0] && (phase_busy || commit)));

  discarded_never_executes: assert property (@(posedge clk) disable iff (!rst_n)
    !(commit && (discard_flag[exe_slot] || (discard_accepted && (discard_whole || discard_slot == exe_slot)))));
  // verilator lint_on SYNCASYNCNET

endmodule
