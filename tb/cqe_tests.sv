// Runs of the Monal-CQE testbench, one method per +test
package cqe_tests;
  import cqe_tb_pkg::*;
  import cqe_ref_model::*;
  import cqe_scoreboard::*;

  class cqe_runs;

    localparam int CONTEXTS = cqe_pkg::NUM_CONTEXTS;
    localparam int RING_BLOCKS = cqe_pkg::RING_BLOCKS;
    localparam realtime RESET_LENGTH = 82.5ns;

    virtual cqe_tb_if vif;
    real core_period = 7.5;
    real card_period = 20.0;
    int slot_cursor = 0;
    int poll_interval = 32'h100;
    bit [15:0] card_address = 16'h0001;
    bit [11:0] unused_addresses [7] = '{12'h038, 12'h04C, 12'h060, 12'h0FC, 12'h180, 12'h600, 12'hFFC};

    // Recoveries after failed data phases, the card states that the last one read, and whether the card still
    // held the failed task at its CMD48. A run can have the next recovery ring a FREE slot and discard a slot.
    int unsigned recoveries = 0;
    int recovery_states [$];
    bit recovery_held_task = 0;
    int recovery_doorbell = -1;
    int recovery_discard = -1;
    bit [15:0] recovery_before [SLOTS];
    realtime queue_enable_time = 0;

    function new(virtual cqe_tb_if bench);
      vif = bench;
    endfunction

    // Register access, raised at the current time
    task access(input bit write, input bit [11:0] address, input bit [31:0] data, output bit [31:0] read_data);
      int unsigned ticket;
      ticket = register_request + 1;
      register_write = write;
      register_address = address;
      register_data = data;
      register_request = ticket;
      ->register_posted;
      while (register_served != ticket) @(register_done);
      read_data = register_read_data;
    endtask

    task write_register(input bit [11:0] address, input bit [31:0] data);
      bit [31:0] unused;
      access(1'b1, address, data, unused);
    endtask

    task read_register(input bit [11:0] address, output bit [31:0] data);
      access(1'b0, address, 32'h0, data);
    endtask

    task expect_register(input bit [11:0] address, input bit [31:0] expected, input string what);
      bit [31:0] value;
      read_register(address, value);
      if (value !== expected) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    endtask

    task core_cycles(input int count);
      vif.core_cycles(count);
    endtask

    task card_cycles(input int count);
      vif.card_cycles(count);
    endtask

    task slot_status(input int slot, output int state, output int error, output bit [31:0] word);
      read_register(REG_SLOT_STATUS + 4 * slot, word);
      state = word[2:0];
      error = word[15:12];
    endtask

    task wait_state(input int slot, input int state, input realtime limit, output bit reached);
      realtime deadline;
      int now_state;
      int error;
      bit [31:0] word;
      deadline = $realtime + limit;
      reached = 0;
      while ($realtime < deadline) begin
        slot_status(slot, now_state, error, word);
        if (now_state == state) begin
          reached = 1;
          return;
        end
        core_cycles(6);
      end
    endtask

    // CMD44 and CMD45 answered: QUEUED, or STAGED for a write
    task require_queued(input int slot, input realtime limit, input string what);
      realtime deadline;
      int state;
      int error;
      bit [31:0] word;
      deadline = $realtime + limit;
      do begin
        slot_status(slot, state, error, word);
        if (state == STATE_QUEUED || state == STATE_STAGED) return;
        core_cycles(6);
      end while ($realtime < deadline);
      fail($sformatf("%s: slot %0d not queued, SLOT_STATUS 0x%04h", what, slot, word[15:0]));
    endtask

    // READY, or STAGED with the ready bit
    task require_ready(input int slot, input realtime limit, input string what);
      realtime deadline;
      int state;
      int error;
      bit [31:0] word;
      deadline = $realtime + limit;
      do begin
        slot_status(slot, state, error, word);
        if (word[4] && (state == STATE_READY || state == STATE_STAGED)) return;
        core_cycles(6);
      end while ($realtime < deadline);
      fail($sformatf("%s: slot %0d not reported ready, SLOT_STATUS 0x%04h", what, slot, word[15:0]));
    endtask

    task require_state(input int slot, input int state, input realtime limit, input string what);
      bit reached;
      wait_state(slot, state, limit, reached);
      if (!reached) fail($sformatf("%s: slot %0d did not reach state %0d", what, slot, state));
    endtask

    // Reset values of every register

    task check_reset_values(input bit full, input string what);
      bit [31:0] value;
      int cycles;
      expect_register(REG_ID, ID_VALUE, what);
      expect_register(REG_CONTROL, 32'h2, what);
      cycles = 0;
      do begin
        read_register(REG_STATUS, value);
        cycles++;
      end while (value != 32'h1 && cycles < 40);
      if (value != 32'h1) fail($sformatf("%s: STATUS reads 0x%08h after reset", what, value));
      expect_register(REG_IRQ_STATUS, 32'h8, what);
      expect_register(REG_IRQ_ENABLE, 32'h0, what);
      expect_register(REG_DOORBELL, 32'h0, what);
      expect_register(REG_COMPLETION, 32'h0, what);
      expect_register(REG_TASK_ERROR, 32'h0, what);
      expect_register(REG_DISCARD_STATUS, 32'h0, what);
      expect_register(REG_POLL_INTERVAL, 32'h100, what);
      expect_register(REG_CARD_ADDRESS, 32'h1, what);
      expect_register(REG_READ_TIMEOUT, 32'hFFFF, what);
      expect_register(REG_BUSY_TIMEOUT, 32'hFFFF, what);
      expect_register(REG_DIRECT_COMMAND, 32'h0, what);
      expect_register(REG_DIRECT_ARGUMENT, 32'h0, what);
      expect_register(REG_DIRECT_STATUS, 32'h0, what);
      if (!full) return;
      for (int i = 0; i < 4; i++) expect_register(REG_DIRECT_RESPONSE0 + 4 * i, 32'h0, what);
      for (int slot = 0; slot < SLOTS; slot++) expect_register(REG_SLOT_STATUS + 4 * slot, 32'h0, what);
      foreach (unused_addresses[i]) begin
        write_register(unused_addresses[i], 32'hFFFF_FFFF);
        expect_register(unused_addresses[i], 32'h0, what);
      end
    endtask

    // Software programs these after every core reset. Writing CONTROL with QUEUE_EN clear leaves RECOVERY set.
    task configure();
      write_register(REG_CONTROL, 32'h0);
      set_poll(poll_interval);
      write_register(REG_CARD_ADDRESS, card_address);
      write_register(REG_READ_TIMEOUT, 32'hFFFF);
      write_register(REG_BUSY_TIMEOUT, 32'hFFFF);
    endtask

    task set_poll(input int value);
      poll_interval = value;
      write_register(REG_POLL_INTERVAL, value);
    endtask

    task enable_queue(input string what);
      bit [31:0] value;
      write_register(REG_CONTROL, 32'h1 << CONTROL_QUEUE_EN);
      queue_enable_time = register_ack_time;
      recovery_left();
      read_register(REG_STATUS, value);
      if (value[STATUS_RECOVERY]) fail($sformatf("%s: RECOVERY still set after QUEUE_EN", what));
    endtask

    task power_up();
      bench_defaults();
      card_commands.delete();
      card_phases.delete();
      foreach (ready_report_count[i]) ready_report_count[i] = 0;
      foreach (payload_beats_returned[i]) payload_beats_returned[i] = 0;
      poll_interval = 32'h100;
      slot_cursor = 0;
      #(100ns);
      vif.core_rst_n = 0;
      vif.core_rst_pin_n = 0;
      vif.card_rst_n = 0;
      vif.card_rst_pin_n = 0;
      #(200ns);
      #(0.37ns);
      vif.core_rst_n = 1;
      vif.core_rst_pin_n = 1;
      vif.card_rst_n = 1;
      vif.card_rst_pin_n = 1;
      core_cycles(8);
      check_reset_values(1, "power-up");
      write_register(REG_IRQ_STATUS, 32'hF);
      expect_register(REG_IRQ_STATUS, 32'h0, "power-up");
      configure();
      if (card_skip_identification) enable_queue("power-up");
    endtask

    // Tasks

    function int next_free_slot();
      for (int i = 0; i < SLOTS; i++) begin
        int slot;
        slot = (slot_cursor + i) % SLOTS;
        if (!slots[slot].live && !slots[slot].late_traffic) begin
          slot_cursor = slot + 1;
          return slot;
        end
      end
      fail("bench: no free slot");
      return -1;
    endfunction

    task submit(input int slot, input task_options_t layout);
      if (slot < 0) return;
      build(slot, layout);
      write_register(REG_DESCRIPTOR + 16 * slot, tasks[slot].word0[31:0]);
      write_register(REG_DESCRIPTOR + 16 * slot + 4, tasks[slot].word0[63:32]);
      write_register(REG_DESCRIPTOR + 16 * slot + 8, tasks[slot].word1[31:0]);
      write_register(REG_DESCRIPTOR + 16 * slot + 12, tasks[slot].word1[63:32]);
      expect_register(REG_DESCRIPTOR + 16 * slot, tasks[slot].word0[31:0], "descriptor read-back");
      arm(slot);
    endtask

    task ring(input bit [31:0] mask);
      write_register(REG_DOORBELL, mask);
    endtask

    task start_task(input int slot, input bit read, input int blocks);
      if (slot < 0) return;
      submit(slot, options(read, blocks));
      ring(32'h1 << slot);
    endtask

    // After the last block the entry in use is the last one of the list, moved to its end
    task check_progress(input int slot);
      bit [31:0] progress [4];
      for (int i = 0; i < 4; i++) read_register(REG_PROGRESS + 16 * slot + 4 * i, progress[i]);
      if (progress[0][15:0] != tasks[slot].blocks) fail($sformatf("%s: PROGRESS shows %0d blocks moved", slot_name(slot), progress[0][15:0]));
      if (progress[0][31:16] != tasks[slot].last_entry) fail($sformatf("%s: PROGRESS shows entry %0d in use at the end, expected %0d", slot_name(slot), progress[0][31:16], tasks[slot].last_entry));
      if (progress[2] != tasks[slot].last_entry_bytes) fail($sformatf("%s: PROGRESS shows byte offset %0d at the end, expected %0d", slot_name(slot), progress[2], tasks[slot].last_entry_bytes));
      if (progress[1] != 0 || progress[3] != 0) fail($sformatf("%s: PROGRESS upper words 0x%08h and 0x%08h", slot_name(slot), progress[1], progress[3]));
    endtask

    // Check and free every completed slot
    task service(output bit [31:0] done);
      bit [31:0] errors;
      read_register(REG_COMPLETION, done);
      if (done == 0) return;
      read_register(REG_TASK_ERROR, errors);
      for (int slot = 0; slot < SLOTS; slot++) begin
        int state;
        int error;
        bit [31:0] word;
        if (!done[slot]) continue;
        slot_status(slot, state, error, word);
        if (state != STATE_DONE) fail($sformatf("slot %0d has its COMPLETION bit in state %0d", slot, state));
        if (error == ERROR_NONE && slots[slot].live) check_progress(slot);
        completion(slot, error, errors[slot]);
      end
      write_register(REG_COMPLETION, done);
      if (recovery_slot >= 0) recover_failed_phase();
    endtask

    task slot_snapshot(output bit [15:0] words [SLOTS]);
      for (int slot = 0; slot < SLOTS; slot++) begin
        bit [31:0] word;
        words[slot] = 0;
        if (!slots[slot].live) continue;
        read_register(REG_SLOT_STATUS + 4 * slot, word);
        words[slot] = word[15:0];
      end
    endtask

    // Recovery after a failed data phase. Software reads the card's state with SEND_STATUS, stops it with CMD12
    // in the data or receive state, polls while it programs, discards the failed task's ID and writes CONTROL
    // with QUEUE_EN. Every other slot keeps its state meanwhile. The first SEND_STATUS waits for any pair or
    // CMD13 that the queue had started, so the states are compared from its end.
    task recover_failed_phase();
      int slot;
      int error;
      int state;
      bit [31:0] value;
      bit [15:0] entry_words [SLOTS];
      bit [15:0] exit_words [SLOTS];
      realtime deadline;
      string name;
      slot = recovery_slot;
      error = recovery_error;
      name = $sformatf("recovery after error %0d of %s", error, slot_name(slot));
      recoveries++;
      recovery_states.delete();

      read_register(REG_STATUS, value);
      if (!value[STATUS_RECOVERY]) fail($sformatf("%s: RECOVERY not set, STATUS 0x%02h", name, value[5:0]));
      read_register(REG_IRQ_STATUS, value);
      if (!value[IRQ_RECOVERY_ENTERED]) fail($sformatf("%s: RECOVERY_ENTERED not set, IRQ_STATUS 0x%01h", name, value[3:0]));
      write_register(REG_IRQ_STATUS, 32'h1 << IRQ_RECOVERY_ENTERED);
      deadline = $realtime + 30us;
      do read_register(REG_STATUS, value); while (value[STATUS_DIRECT_BUSY] && $realtime < deadline);
      if (value[STATUS_DIRECT_BUSY]) fail($sformatf("%s: DIRECT_BUSY stays set", name));

      // Card state
      for (int poll = 0; ; poll++) begin
        direct(13, RESPONSE_R1, {card_address, 16'h0}, 32'h0, value);
        state = value[12:9];
        recovery_states.push_back(state);
        if (poll == 0) slot_snapshot(entry_words);
        if (poll == 0 && recovery_doorbell >= 0) begin
          ring(32'h1 << recovery_doorbell);
          read_register(REG_DOORBELL, value);
          if (value[recovery_doorbell]) fail($sformatf("%s: a doorbell on slot %0d was taken in recovery", name, recovery_doorbell));
          recovery_doorbell = -1;
        end
        if (poll == 0 && recovery_discard >= 0) begin
          expect_discard(recovery_discard, 1'b0, 1'b1, name);
          expect_only(recovery_discard, ERROR_DISCARDED);
          entry_words[recovery_discard][5] = 1'b1;
          recovery_discard = -1;
        end
        if (state == 4) break;
        if (poll >= 40) begin
          fail($sformatf("%s: the card is still in state %0d after %0d SEND_STATUS", name, state, poll + 1));
          break;
        end
        if (state == 5 || state == 6) direct(12, RESPONSE_R1B, 32'h0, 32'h0, value);
        else if (state == 7) #(1us);
        else begin
          fail($sformatf("%s: the card reports state %0d", name, state));
          break;
        end
      end

      // The card may still hold the task, for instance after a failed execute response
      recovery_held_task = card_queue_mask[slot];
      card_recovery_discard = slot;
      direct(48, RESPONSE_R1B, {11'b0, slot[4:0], 16'h2}, 32'h0, value);
      card_recovery_discard = -1;

      // A task whose data phase had ended before may still complete on its last AXI write response
      slot_snapshot(exit_words);
      for (int other = 0; other < SLOTS; other++) begin
        if (!slots[other].live || exit_words[other] == entry_words[other]) continue;
        if (entry_words[other][2:0] == STATE_EXECUTING && exit_words[other][2:0] == STATE_DONE) continue;
        fail($sformatf("%s: %s went from SLOT_STATUS 0x%04h to 0x%04h in recovery", name, slot_name(other), entry_words[other], exit_words[other]));
      end
      recovery_before = entry_words;
      enable_queue(name);
      read_register(REG_IRQ_STATUS, value);
      if (value[IRQ_RECOVERY_ENTERED]) fail($sformatf("%s: RECOVERY_ENTERED set again after the recovery", name));
      note($sformatf("%s: card states%s, task %s held at the CMD48", name, state_list(recovery_states), recovery_held_task ? string'("still") : string'("no longer")));
    endtask

    function string state_list(input int states [$]);
      string text;
      text = "";
      foreach (states[i]) text = {text, $sformatf(" %0d", states[i])};
      return text;
    endfunction

    task report_hang(input string what);
      for (int slot = 0; slot < SLOTS; slot++) begin
        int state;
        int error;
        bit [31:0] word;
        if (!slots[slot].live) continue;
        slot_status(slot, state, error, word);
        fail($sformatf("%s: %s still in state %0d, SLOT_STATUS 0x%04h, %0d executes, %0d card blocks", what, slot_name(slot), state, word[15:0],
                       slots[slot].executes, slots[slot].card_blocks));
      end
    endtask

    task wait_tasks(input realtime limit, input string what);
      realtime deadline;
      bit [31:0] done;
      deadline = $realtime + limit;
      while (live_count() > 0) begin
        service(done);
        if (done == 0) core_cycles(24);
        if ($realtime > deadline) begin
          report_hang($sformatf("%s: tasks did not end within %0.0f us", what, limit / 1us));
          return;
        end
      end
    endtask

    task clean_tasks(input string what);
      int slot;
      slot = next_free_slot();
      start_task(slot, 1'b0, 1);
      slot = next_free_slot();
      start_task(slot, 1'b1, 1);
      wait_tasks(200us, what);
    endtask

    // Direct commands

    task direct_start(input int index, input int response, input bit [31:0] argument);
      write_register(REG_IRQ_STATUS, 32'h1 << IRQ_DIRECT_DONE);
      write_register(REG_DIRECT_ARGUMENT, argument);
      write_register(REG_DIRECT_COMMAND, (response << 8) | index);
    endtask

    task direct_wait(input realtime limit, output bit [31:0] status, output bit done);
      realtime deadline;
      bit [31:0] value;
      deadline = $realtime + limit;
      done = 0;
      status = 0;
      while ($realtime < deadline) begin
        read_register(REG_IRQ_STATUS, value);
        if (value[IRQ_DIRECT_DONE]) begin
          done = 1;
          break;
        end
        if (limit > 100us) #(1us);
        else core_cycles(12);
      end
      if (!done) return;
      write_register(REG_IRQ_STATUS, 32'h1 << IRQ_DIRECT_DONE);
      read_register(REG_DIRECT_STATUS, status);
      if (status[0]) fail($sformatf("direct command: DIRECT_BUSY still set with DIRECT_DONE, status 0x%02h", status));
    endtask

    task direct(input int index, input int response, input bit [31:0] argument, input bit [31:0] expected_status,
                          output bit [31:0] response0, input realtime limit = 200us);
      bit [31:0] status;
      bit done;
      direct_start(index, response, argument);
      direct_wait(limit, status, done);
      response0 = 0;
      if (!done) begin
        fail($sformatf("direct CMD%0d did not finish", index));
        return;
      end
      if (status != expected_status) fail($sformatf("direct CMD%0d: DIRECT_STATUS 0x%02h, expected 0x%02h", index, status, expected_status));
      read_register(REG_DIRECT_RESPONSE0, response0);
    endtask

    // Discards

    task discard_request(input int slot, input bit whole, output bit accepted);
      bit [31:0] status;
      write_register(REG_DISCARD, (whole << 8) | slot);
      read_register(REG_DISCARD_STATUS, status);
      accepted = status[DISCARD_ACCEPTED];
      if (status[DISCARD_ACCEPTED] == status[DISCARD_REFUSED]) begin
        fail($sformatf("discard of %0d (whole %0d): DISCARD_STATUS 0x%01h", slot, whole, status[3:0]));
      end
    endtask

    task discard(input int slot, input bit whole, output bit accepted);
      write_register(REG_DISCARD_STATUS, 32'hF);
      discard_request(slot, whole, accepted);
    endtask

    task expect_discard(input int slot, input bit whole, input bit accept, input string what);
      bit accepted;
      discard(slot, whole, accepted);
      if (accepted != accept) fail($sformatf("%s: discard of slot %0d (whole %0d) %s", what, slot, whole, accepted ? "accepted" : "refused"));
    endtask

    task wait_discard_done(input realtime limit, input string what);
      realtime deadline;
      bit [31:0] value;
      deadline = $realtime + limit;
      do begin
        read_register(REG_DISCARD_STATUS, value);
        if (value[DISCARD_DONE]) return;
        core_cycles(20);
      end while ($realtime < deadline);
      fail($sformatf("%s: DISCARD_STATUS.DONE not set", what));
    endtask

    // Resets

    task pulse_reset(input bit core, input bit card, input realtime length);
      reset_epoch++;
      reset_time = $realtime;
      if (core) begin
        vif.core_rst_n = 0;
        vif.core_rst_pin_n = 0;
      end
      if (card) begin
        vif.card_rst_n = 0;
        vif.card_rst_pin_n = 0;
      end
      if (core) core_reset(!card);
      else if (card) card_reset();
      #(length);
      vif.core_rst_n = 1;
      vif.core_rst_pin_n = 1;
      vif.card_rst_n = 1;
      vif.card_rst_pin_n = 1;
    endtask

    // First register access raised right after the release, then the held state
    task after_reset(input bit core, input int delay, input bit full, input string what);
      bit [31:0] value;
      core_cycles(delay);
      if (core) read_register(REG_ID, value);
      else read_register(REG_STATUS, value);
      if (core && value != ID_VALUE) fail($sformatf("%s: ID read %0d cycles after the reset reads 0x%08h", what, delay, value));
      if (!core && !value[STATUS_RECOVERY]) fail($sformatf("%s: RECOVERY not set after card_rst_n", what));
      if (register_aborted) fail($sformatf("%s: register access after the reset was not served", what));

      if (core) check_reset_values(full, what);
      else begin
        realtime deadline;
        bit [31:0] done;
        deadline = $realtime + 20us;
        while (live_count() > 0 && $realtime < deadline) begin
          service(done);
          core_cycles(10);
        end
        if (live_count() > 0) report_hang($sformatf("%s: slots not ended after card_rst_n", what));
        read_register(REG_IRQ_STATUS, value);
        if (!value[IRQ_RECOVERY_ENTERED]) fail($sformatf("%s: RECOVERY_ENTERED not set after card_rst_n", what));
        read_register(REG_DOORBELL, value);
        if (value != 0) fail($sformatf("%s: DOORBELL reads 0x%08h after the card reset", what, value));
        wait_direct_idle(what);
      end
    endtask

    task wait_direct_idle(input string what);
      bit [31:0] value;
      realtime deadline;
      deadline = $realtime + 30us;
      do begin
        read_register(REG_STATUS, value);
        if (!value[STATUS_DIRECT_BUSY]) return;
        core_cycles(20);
      end while ($realtime < deadline);
      fail($sformatf("%s: DIRECT_BUSY stays set after the reset", what));
    endtask

    // No command may start between the release and the first one that software sends, except a direct command
    // that waited in the core across a card reset. That one goes out first and only once the crossing has
    // reopened, which is at least 8 card clocks after the release (the synchronizer, then 7 closed cycles).
    // The card model catches stale data blocks.
    task check_silence(input realtime since, input realtime length, input string what, input int waiting = -1,
                       input bit [31:0] waiting_argument = 0);
      int first;
      if ($realtime < since + length) #(since + length - $realtime);
      first = card_commands.size();
      while (first > 0 && card_commands[first - 1].start_time > since) first--;
      for (int i = first; i < card_commands.size(); i++) begin
        if (i == first && card_commands[i].index == waiting && card_commands[i].argument == waiting_argument) begin
          if (card_commands[i].start_time < since + 8 * card_period * 1ns) begin
            fail($sformatf("%s: waiting CMD%0d reached the card %0.1f ns after the release, before the crossing reopened", what, waiting, card_commands[i].start_time - since));
          end
          continue;
        end
        fail($sformatf("%s: CMD%0d (argument 0x%08h) reached the card after the reset without software", what, card_commands[i].index, card_commands[i].argument));
      end
    endtask

    function int find_exact_command(input int first, input int index, input bit [31:0] argument);
      for (int i = first; i < card_commands.size(); i++) begin
        if (card_commands[i].index == index && card_commands[i].argument == argument) return i;
      end
      return -1;
    endfunction

    // Neither reset waits for the device to release CMD, and a waiting direct command goes out soon after the
    // crossing reopens. A card reset is held until CMD is idle, so that the command meets neither the rest of a
    // response nor a cut command frame that the device is still counting.
    task wait_command_idle(input string what);
      realtime held;
      if (!card_receiving && !card_transmitting) return;
      held = $realtime;
      while ((card_receiving || card_transmitting) && $realtime < held + 20us) card_cycles(1);
      if (card_receiving || card_transmitting) fail($sformatf("%s: CMD still busy after 20 us", what));
      #(1.1ns);
      note($sformatf("%s: card reset held %0.1f ns until CMD is idle, with a direct command waiting", what, $realtime - held));
    endtask

    // A direct command written before a card reset ends with DIRECT_DONE: answered before the reset, abandoned
    // with TIMEOUT, or answered after it went out on the reopened crossing. A response that ended just before
    // the reset may still be lost in the crossing.
    task check_direct_across_reset(input int first, input int index, input bit [31:0] argument, input realtime released,
                                   input string what);
      bit [31:0] value;
      bit [31:0] status;
      bit answered;
      bit sent_after;
      answered = 0;
      sent_after = 0;
      for (int i = first; i < card_commands.size(); i++) begin
        if (card_commands[i].index != index || card_commands[i].argument != argument) continue;
        if (card_commands[i].start_time > released) sent_after = 1;
        else if (card_commands[i].response_time >= 0 && card_commands[i].response_time < reset_time) answered = 1;
      end
      read_register(REG_IRQ_STATUS, value);
      read_register(REG_DIRECT_STATUS, status);
      if (!value[IRQ_DIRECT_DONE]) fail($sformatf("%s: DIRECT_DONE not set for the direct CMD%0d written before the reset", what, index));
      if (sent_after && status != 32'h0) begin
        fail($sformatf("%s: direct CMD%0d sent after the reset ends with DIRECT_STATUS 0x%02h", what, index, status));
      end else if (!sent_after && !answered && status != 32'h4) begin
        fail($sformatf("%s: direct CMD%0d cut by the reset ends with DIRECT_STATUS 0x%02h, expected TIMEOUT", what, index, status));
      end else if (answered && status != 32'h0 && status != 32'h4) begin
        fail($sformatf("%s: direct CMD%0d answered before the reset ends with DIRECT_STATUS 0x%02h", what, index, status));
      end
      if (sent_after) note($sformatf("%s: the waiting direct CMD%0d went out after the reset", what, index));
    endtask

    // Software recovery
    // The device's transfer is stopped and its queue emptied before RECOVERY is left.
    task recover(input string what);
      bit [31:0] value;
      realtime deadline;
      configure();
      deadline = $realtime + 40us;
      while ((card_transmitting || card_receiving || card_state == 7) && $realtime < deadline) #(100ns);
      if ($realtime >= deadline) fail($sformatf("%s: the device stays busy on CMD or DAT0", what));
      #(300ns);
      if (card_state == 5 || card_state == 6) direct(12, RESPONSE_R1B, 32'h0, 32'h0, value);
      if (card_queue_mask != 0 || card_parameters_pending) direct(48, RESPONSE_R1B, 32'h1, 32'h0, value);
      write_register(REG_IRQ_STATUS, 32'hF);
      enable_queue(what);
      if (card_queue_mask != 0) fail($sformatf("%s: the device still holds %0d tasks", what, $countones(card_queue_mask)));
    endtask

    // CMD12 goes only where eMMC takes it, in the data and receive states, so SEND_STATUS reads the state first
    task stop_transfer(input string what, input realtime limit = 200us);
      bit [31:0] value;
      for (int poll = 0; poll < 40; poll++) begin
        direct(13, RESPONSE_R1, {card_address, 16'h0}, 32'h0, value, limit);
        if (value[12:9] == 5 || value[12:9] == 6) direct(12, RESPONSE_R1B, 32'h0, 32'h0, value, limit);
        else if (value[12:9] == 7) #(1us);
        else return;
      end
      fail($sformatf("%s: the card stays in state %0d", what, value[12:9]));
    endtask

    task wait_axi_idle();
      int quiet;
      quiet = 0;
      while (quiet < 40) begin
        core_cycles(1);
        if (axi_reads_outstanding == 0 && axi_writes_outstanding == 0 && !vif.axi_arvalid && !vif.axi_awvalid && !vif.axi_wvalid) quiet++;
        else quiet = 0;
      end
      settle_late_traffic();
    endtask

    // Runs

    task test_workload();
      localparam int TOTAL = 64;
      int created;
      bit [31:0] done;
      bit [31:0] fresh;
      realtime first;
      realtime last;
      longint bytes;
      realtime deadline;

      write_register(REG_IRQ_ENABLE, 32'h1 << IRQ_TASK_DONE);
      card_phases.delete();
      created = 0;
      fresh = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        task_options_t layout;
        layout = options(created % 2 == 0, 8);
        layout.min_pieces = 2;
        submit(slot, layout);
        fresh[slot] = 1;
        created++;
      end
      ring(fresh);

      deadline = $realtime + 5ms;
      while (live_count() > 0 && $realtime < deadline) begin
        while (!vif.irq && $realtime < deadline) core_cycles(1);
        service(done);
        fresh = 0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (done[slot] && created < TOTAL) begin
            task_options_t layout;
            layout = options(created % 2 == 0, 8);
            layout.min_pieces = 2;
            submit(slot, layout);
            fresh[slot] = 1;
            created++;
          end
        end
        if (fresh != 0) ring(fresh);
      end
      if (live_count() > 0) report_hang("workload");
      core_cycles(4);
      if (vif.irq) fail("workload: irq high with no completion left");

      bytes = 0;
      first = 0;
      last = 0;
      foreach (card_phases[i]) begin
        bytes += 512 * card_phases[i].blocks;
        if (i == 0 || card_phases[i].start_time < first) first = card_phases[i].start_time;
        if (card_phases[i].end_time > last) last = card_phases[i].end_time;
      end
      if (card_phases.size() != TOTAL) fail($sformatf("workload: %0d data phases for %0d tasks", card_phases.size(), TOTAL));
      note($sformatf("workload: %0d tasks, %0d bytes from %0.1f ns to %0.1f ns", created, bytes, first, last));
      $display("FIGURE dat_mbps %0.2f", last > first ? bytes * 1000.0 / (last - first) : 0.0);
    endtask

    task test_discard_states();
      bit accepted;
      bit reached;
      int state;
      int error;
      bit [31:0] word;
      bit [31:0] value;

      set_poll(32'h40);

      // FREE
      expect_discard(0, 1'b0, 1'b0, "FREE");
      expect_discard(0, 1'b1, 1'b0, "whole queue, all FREE");

      // PENDING: slot 4 waits behind three pairs
      for (int slot = 1; slot <= 4; slot++) submit(slot, options(slot % 2 == 0, 1));
      for (int slot = 1; slot <= 4; slot++) ring(32'h1 << slot);
      slot_status(4, state, error, word);
      if (state != STATE_PENDING) fail($sformatf("PENDING: slot 4 in state %0d", state));
      else begin
        expect_discard(4, 1'b0, 1'b1, "PENDING");
        expect_only(4, ERROR_DISCARDED);
        mark_pending_discard(4);
        slot_status(4, state, error, word);
        if (state != STATE_DONE || error != ERROR_DISCARDED) fail($sformatf("PENDING: slot 4 in state %0d error %0d after its discard", state, error));
      end
      wait_tasks(200us, "PENDING");

      // QUEUED, twice, and the poll interval
      card_ready_delay_task[5] = 1000000;
      submit(5, options(1'b1, 1));
      ring(32'h1 << 5);
      require_state(5, STATE_QUEUED, 50us, "QUEUED");
      begin
        int first;
        int polls;
        first = card_commands.size();
        #(10us);
        polls = 0;
        for (int i = first + 1; i < card_commands.size(); i++) begin
          realtime gap;
          if (card_commands[i].index != 13) continue;
          polls++;
          gap = card_commands[i].start_time - card_commands[i - 1].start_time;
          // Start to start, a poll takes 98 clocks with its response, then POLL_INTERVAL core cycles follow
          if (card_commands[i - 1].index == 13 && (gap < 98 * card_period + 64 * core_period - 40ns || gap > 98 * card_period + 64 * core_period + 500ns)) begin
            fail($sformatf("QUEUED: CMD13 polls %0.1f ns apart with POLL_INTERVAL 64", gap));
          end
        end
        if (polls < 3) fail($sformatf("QUEUED: %0d polls in 10 us", polls));
      end
      expect_discard(5, 1'b0, 1'b1, "QUEUED");
      read_register(REG_STATUS, value);
      if (!value[STATUS_DISCARD_BUSY]) fail("QUEUED: STATUS.DISCARD_BUSY clear while its CMD48 is due");
      discard_request(5, 1'b0, accepted);
      if (!accepted) fail("QUEUED: a second discard of a discard-pending slot was refused");
      expect_only(5, ERROR_DISCARDED);
      wait_discard_done(50us, "QUEUED");
      read_register(REG_STATUS, value);
      if (value[STATUS_DISCARD_BUSY]) fail("QUEUED: STATUS.DISCARD_BUSY still set after DISCARD_STATUS.DONE");
      read_register(REG_IRQ_STATUS, value);
      if (!value[IRQ_DISCARD_DONE]) fail("QUEUED: IRQ_STATUS.DISCARD_DONE not set");
      write_register(REG_IRQ_STATUS, 32'h1 << IRQ_DISCARD_DONE);
      wait_tasks(100us, "QUEUED");
      card_ready_delay_task[5] = 0;

      // READY behind a long read, and EXECUTING reads and writes refused
      submit(6, options(1'b1, 6));
      submit(7, options(1'b1, 1));
      submit(8, options(1'b0, 6));
      ring(32'h1 << 6);
      ring(32'h1 << 7);
      ring(32'h1 << 8);
      require_state(6, STATE_EXECUTING, 50us, "EXECUTING");
      require_state(7, STATE_READY, 50us, "READY");
      expect_discard(7, 1'b0, 1'b1, "READY");
      expect_only(7, ERROR_DISCARDED);
      read_register(REG_STATUS, value);
      if (!value[STATUS_DAT_BUSY]) fail("EXECUTING: STATUS.DAT_BUSY clear during a long read");
      expect_discard(6, 1'b0, 1'b0, "EXECUTING read");
      slot_status(6, state, error, word);
      if (state != STATE_EXECUTING) fail($sformatf("EXECUTING: slot 6 left EXECUTING (%0d) after a refused discard", state));
      require_state(8, STATE_EXECUTING, 200us, "EXECUTING write");
      expect_discard(8, 1'b0, 1'b0, "EXECUTING write");
      wait_tasks(300us, "READY and EXECUTING");

      // STAGED write behind a long read
      submit(9, options(1'b1, 8));
      submit(10, options(1'b0, 8));
      ring(32'h1 << 9);
      ring(32'h1 << 10);
      require_state(9, STATE_EXECUTING, 50us, "STAGED");
      if (CONTEXTS > 2) begin
        wait_state(10, STATE_STAGED, 60us, reached);
        if (!reached) fail("STAGED: slot 10 was never staged behind a long read");
        else begin
          #(8us);
          expect_discard(10, 1'b0, 1'b1, "STAGED");
          expect_only(10, ERROR_DISCARDED);
        end
      end
      wait_tasks(300us, "STAGED");

      // DONE, before its COMPLETION bit is cleared
      submit(11, options(1'b1, 1));
      ring(32'h1 << 11);
      begin
        realtime deadline;
        deadline = $realtime + 100us;
        do read_register(REG_COMPLETION, value); while (!value[11] && $realtime < deadline);
      end
      expect_discard(11, 1'b0, 1'b0, "DONE");
      slot_status(11, state, error, word);
      if (state != STATE_DONE || error != ERROR_NONE) fail($sformatf("DONE: slot 11 state %0d error %0d after a refused discard", state, error));

      // Whole queue with slots in every state
      submit(12, options(1'b1, 8));
      card_ready_delay_task[13] = 1000000;
      submit(13, options(1'b1, 2));
      submit(14, options(1'b1, 1));
      submit(15, options(1'b0, 4));
      ring(32'h1 << 12);
      ring(32'h1 << 13);
      ring(32'h1 << 14);
      ring(32'h1 << 15);
      require_state(12, STATE_EXECUTING, 50us, "whole queue");
      require_state(14, STATE_READY, 50us, "whole queue");
      slot_status(13, state, error, word);
      if (state != STATE_QUEUED) fail($sformatf("whole queue: slot 13 in state %0d", state));
      for (int slot = 16; slot <= 19; slot++) submit(slot, options(slot % 2 == 1, 1));
      ring(32'hF << 16);
      expect_discard(0, 1'b1, 1'b1, "whole queue");
      for (int slot = 13; slot <= 19; slot++) expect_only(slot, ERROR_DISCARDED);
      slot_status(11, state, error, word);
      if (state != STATE_DONE || error != ERROR_NONE) fail($sformatf("whole queue: DONE slot 11 changed to state %0d error %0d", state, error));
      wait_discard_done(300us, "whole queue");
      wait_tasks(300us, "whole queue");
      slot_status(11, state, error, word);
      if (state != STATE_FREE) fail($sformatf("whole queue: slot 11 in state %0d after its COMPLETION bit was cleared", state));
      card_ready_delay_task[13] = 0;

      // Whole queue with nothing to discard
      submit(20, options(1'b1, 3));
      ring(32'h1 << 20);
      require_state(20, STATE_EXECUTING, 50us, "whole queue refused");
      expect_discard(0, 1'b1, 1'b0, "whole queue with only EXECUTING and DONE");
      wait_tasks(200us, "whole queue refused");

      // Doorbell after a whole-queue discard while a long read runs
      card_ready_delay_task[5] = 1000000;
      submit(3, options(1'b1, 6));
      submit(5, options(1'b1, 2));
      ring(32'h1 << 3);
      ring(32'h1 << 5);
      require_state(3, STATE_EXECUTING, 50us, "late doorbell");
      require_state(5, STATE_QUEUED, 50us, "late doorbell");
      expect_discard(0, 1'b1, 1'b1, "late doorbell");
      expect_only(5, ERROR_DISCARDED);
      submit(7, options(1'b1, 1));
      allow(7, ERROR_DISCARDED);
      ring(32'h1 << 7);
      slot_status(3, state, error, word);
      if (state != STATE_EXECUTING) fail("late doorbell: slot 3 ended before the doorbell of slot 7");
      wait_tasks(300us, "late doorbell");
      card_ready_delay_task[5] = 0;
      note($sformatf("late doorbell: slot 7 ended with error %0d", last_error[7]));

      // A CMD48 that fails
      card_ready_delay_task[21] = 1000000;
      submit(21, options(1'b1, 1));
      ring(32'h1 << 21);
      require_state(21, STATE_QUEUED, 50us, "failed CMD48");
      fault_command_index = 48;
      fault_command_kind = FAULT_BAD_CRC;
      expect_discard(21, 1'b0, 1'b1, "failed CMD48");
      expect_only(21, ERROR_DISCARDED);
      wait_discard_done(100us, "failed CMD48");
      read_register(REG_DISCARD_STATUS, value);
      if (!value[DISCARD_FAILED]) fail("failed CMD48: DISCARD_STATUS.FAILED not set");
      wait_tasks(100us, "failed CMD48");
      card_ready_delay_task[21] = 0;
      #(2us);
      clean_tasks("after discards");

      discard_pair_sweep();
    endtask

    // Discards from the ready report until eight cycles after the first refused one. Every later offset
    // finds the task committed and is refused the same way, so the sweep stops there.
    task test_discard_offsets();
      int accepted_count;
      int refused_count;
      int last_offset;
      string pattern;
      set_poll(32'h20);
      accepted_count = 0;
      refused_count = 0;
      last_offset = 47;
      pattern = "";
      for (int offset = 0; offset <= last_offset; offset++) begin
        int slot;
        int unsigned count_before;
        bit seen;
        bit accepted;
        slot = offset % SLOTS;
        submit(slot, options(offset % 2 == 0, 1));
        write_register(REG_DISCARD_STATUS, 32'hF);
        count_before = ready_report_count[slot];
        ring(32'h1 << slot);
        seen = 0;
        for (realtime deadline = $realtime + 60us; !seen && $realtime < deadline; ) begin
          core_cycles(1);
          seen = ready_report_count[slot] != count_before;
        end
        if (!seen) begin
          fail($sformatf("offsets: task %0d never reported ready", slot));
          break;
        end
        core_cycles(offset);
        discard_request(slot, 1'b0, accepted);
        if (accepted) begin
          accepted_count++;
          expect_only(slot, ERROR_DISCARDED);
          if (refused_count > 0) fail($sformatf("offsets: discard %0d cycles after the ready report accepted after a refusal", offset));
        end else begin
          refused_count++;
          expect_only(slot, ERROR_NONE);
        end
        pattern = {pattern, accepted ? "A" : "r"};
        if (refused_count == 1 && !accepted && offset + 8 < last_offset) last_offset = offset + 8;
        wait_tasks(100us, $sformatf("offset %0d", offset));
      end
      note($sformatf("offsets 0 to %0d after the ready report: %s", last_offset, pattern));
      if (accepted_count == 0 || refused_count == 0) fail("offsets: the sweep did not cross the execute commit");
      whole_discard_commit_sweep();
      eligible_discard_sweep();
    endtask

    // Two tasks reported ready by one status word, and a discard of the older one from the report until it is
    // refused. The younger task must run either way.
    task eligible_discard_sweep();
      int accepted_count;
      int refused_count;
      int last_offset;
      string pattern;
      set_poll(32'h20);
      accepted_count = 0;
      refused_count = 0;
      last_offset = 47;
      pattern = "";
      for (int offset = 0; offset <= last_offset; offset++) begin
        int older;
        int younger;
        int unsigned older_before;
        int unsigned younger_before;
        bit seen;
        bit accepted;
        string name;
        older = (2 * offset) % SLOTS;
        younger = older + 1;
        name = $sformatf("eligible discard, offset %0d", offset);
        card_ready_hold[older] = 1;
        card_ready_hold[younger] = 1;
        submit(older, options(offset % 2 == 0, 1));
        submit(younger, options(offset % 4 < 2, 1));
        write_register(REG_DISCARD_STATUS, 32'hF);
        ring(32'h1 << older);
        ring(32'h1 << younger);
        require_queued(older, 50us, name);
        require_queued(younger, 50us, name);

        // Both ready clocks pass before the hold is lifted, so one CMD13 reports both
        #(2us);
        older_before = ready_report_count[older];
        younger_before = ready_report_count[younger];
        card_ready_hold[older] = 0;
        card_ready_hold[younger] = 0;
        seen = 0;
        for (realtime deadline = $realtime + 60us; !seen && $realtime < deadline; ) begin
          core_cycles(1);
          seen = ready_report_count[older] != older_before;
        end
        if (!seen) begin
          fail($sformatf("%s: task %0d never reported ready", name, older));
          break;
        end
        if (ready_report_count[younger] == younger_before) fail($sformatf("%s: task %0d not in the same status word", name, younger));

        core_cycles(offset);
        discard_request(older, 1'b0, accepted);
        if (accepted) begin
          accepted_count++;
          expect_only(older, ERROR_DISCARDED);
          if (refused_count > 0) fail($sformatf("%s: discard accepted after a refusal", name));
        end else begin
          refused_count++;
          expect_only(older, ERROR_NONE);
        end
        expect_only(younger, ERROR_NONE);
        pattern = {pattern, accepted ? "A" : "r"};
        if (refused_count == 1 && !accepted && offset + 4 < last_offset) last_offset = offset + 4;
        wait_tasks(200us, name);
      end
      note($sformatf("eligible discard at offsets 0 to %0d after the ready report: %s", last_offset, pattern));
      if (accepted_count == 0 || refused_count == 0) fail("eligible discard: the sweep did not cross the execute commit");
    endtask

    task test_order();
      set_poll(32'h40);

      // W1 R2 W3 W4
      for (int i = 1; i <= 4; i++) submit(i, options(i == 2, 8));
      for (int i = 1; i <= 4; i++) ring(32'h1 << i);
      wait_tasks(600us, "W1 R2 W3 W4");

      // More writes than contexts ahead of a read, then the same behind a long read
      for (int round = 0; round < 2; round++) begin
        int slot;
        if (round == 1) begin
          slot = next_free_slot();
          start_task(slot, 1'b1, 8);
        end
        for (int i = 0; i < CONTEXTS + 2; i++) begin
          slot = next_free_slot();
          submit(slot, options(1'b0, 4));
          ring(32'h1 << slot);
        end
        slot = next_free_slot();
        start_task(slot, 1'b1, 4);
        slot = next_free_slot();
        start_task(slot, 1'b0, 4);
        slot = next_free_slot();
        start_task(slot, 1'b1, 4);
        wait_tasks(1ms, $sformatf("writes ahead of a read, round %0d", round));
      end

      // Random mix rung one by one
      for (int i = 0; i < 16; i++) begin
        int slot;
        slot = next_free_slot();
        submit(slot, options(random32() % 3 == 0, random_range(1, 6)));
        ring(32'h1 << slot);
      end
      wait_tasks(1ms, "random mix");

      phase_end_in_pair(PAIR_ONLY);
      phase_end_in_pair(DISCARD_IN_PAIR);
      phase_end_in_pair(DISCARD_BEFORE_PAIR);
      age_order();
      held_write_responses();
    endtask

    task test_staged_discard();
      int state;
      int error;
      bit [31:0] word;
      bit reached;
      int context_used;
      bit reused;

      set_poll(32'h40);
      submit(1, options(1'b1, 16));
      submit(2, options(1'b0, 8));
      ring(32'h1 << 1);
      ring(32'h1 << 2);
      require_state(1, STATE_EXECUTING, 50us, "staged discard");
      if (CONTEXTS <= 2) begin
        note("staged discard: nothing is staged with two contexts");
        wait_tasks(300us, "staged discard");
        return;
      end
      wait_state(2, STATE_STAGED, 60us, reached);
      if (!reached) begin
        fail("staged discard: the write was never staged");
        wait_tasks(300us, "staged discard");
        return;
      end
      #(10us);
      slot_status(2, state, error, word);
      context_used = word[10:8];
      if (!word[11]) fail("staged discard: a STAGED slot without CONTEXT_VALID");
      // The card has taken no block yet, so the context fills exactly its ring
      if (slots[2].memory_read != RING_BLOCKS * 128) begin
        fail($sformatf("staged discard: %0d words fetched before the discard, expected the ring's %0d", slots[2].memory_read, RING_BLOCKS * 128));
      end
      note($sformatf("staged discard: slot 2 staged in context %0d with %0d words fetched", context_used, slots[2].memory_read));
      expect_discard(2, 1'b0, 1'b1, "staged discard");
      expect_only(2, ERROR_DISCARDED);
      wait_tasks(300us, "staged discard");

      // Writes until one of them runs in the flushed context
      reused = 0;
      for (int attempt = 0; attempt < 6 && !reused; attempt++) begin
        int slot;
        int writes [$];
        if (attempt % 2 == 1) begin
          slot = next_free_slot();
          start_task(slot, 1'b1, 8);
        end
        for (int i = 0; i <= attempt / 2; i++) begin
          slot = next_free_slot();
          start_task(slot, 1'b0, 8);
          writes.push_back(slot);
        end
        for (realtime deadline = $realtime + 300us; live_count() > 0 && $realtime < deadline; ) begin
          bit [31:0] done;
          foreach (writes[i]) begin
            slot_status(writes[i], state, error, word);
            if (word[11] && word[10:8] == context_used && (state == STATE_STAGED || state == STATE_EXECUTING)) reused = 1;
          end
          service(done);
        end
      end
      if (!reused) fail($sformatf("staged discard: no later write ran in context %0d", context_used));
      else note($sformatf("staged discard: a later write ran in context %0d", context_used));
    endtask

    // Reset sweeps: the anchor is a command leaving, a response ending, or a block count changing hands.
    // The command, response and read count transfers end 14 to 17 core cycles after their anchors (start
    // bit at the card, DIRECT_DONE, first AXI write address), and the write count crosses like the command,
    // so 20 offsets take every cycle of each with a few to spare. The last offset checks the two ends that
    // the bench can see.
    localparam int SWEEP_OFFSETS = 20;
    localparam int SWEEP_COMMAND = 0;
    localparam int SWEEP_RESPONSE = 1;
    localparam int SWEEP_READ_COUNT = 2;
    localparam int SWEEP_WRITE_COUNT = 3;

    task reset_sweep(input bit core, input bit card, input int kind, input int offsets, input string what);
      for (int offset = 0; offset < offsets; offset++) begin
        int slot;
        bit seen;
        bit ended;
        int unsigned count_before;
        realtime released;
        string name;
        name = $sformatf("%s offset %0d", what, offset);
        slot = -1;
        case (kind)
          SWEEP_COMMAND: begin
            direct_start(13, RESPONSE_R1, {card_default_rca, 16'h0});
          end
          SWEEP_RESPONSE: begin
            count_before = card_response_count;
            direct_start(13, RESPONSE_R1, {card_default_rca, 16'h0});
            seen = 0;
            for (realtime deadline = $realtime + 20us; !seen && $realtime < deadline; ) begin
              core_cycles(1);
              seen = card_response_count != count_before;
            end
            if (!seen) fail($sformatf("%s: no response", name));
          end
          SWEEP_READ_COUNT: begin
            slot = next_free_slot();
            count_before = card_read_blocks_sent;
            start_task(slot, 1'b1, 3);
            seen = 0;
            for (realtime deadline = $realtime + 60us; !seen && $realtime < deadline; ) begin
              core_cycles(1);
              seen = card_read_blocks_sent != count_before;
            end
            if (!seen) fail($sformatf("%s: no read block", name));
          end
          default: begin
            realtime deadline;
            slot = next_free_slot();
            start_task(slot, 1'b0, 3);
            deadline = $realtime + 60us;
            while (payload_beats_returned[slot] < 128 && $realtime < deadline) core_cycles(1);
            if (payload_beats_returned[slot] < 128) fail($sformatf("%s: first block never fetched", name));
          end
        endcase
        ended = 0;
        repeat (offset) begin
          core_cycles(1);
          if (kind == SWEEP_COMMAND && card_receiving) ended = 1;
          if (kind == SWEEP_READ_COUNT && vif.axi_awvalid) ended = 1;
        end
        if (offset == offsets - 1 && (kind == SWEEP_COMMAND || kind == SWEEP_READ_COUNT) && !ended) begin
          fail($sformatf("%s: the transfer has not ended at the last offset of the sweep", name));
        end
        #(1.1ns);
        pulse_reset(core, card, RESET_LENGTH);
        released = $realtime;
        after_reset(core, offset % 3, offset % 8 == 0, name);
        check_silence(released, 1us, name);
        if (card && !core) wait_axi_idle();
        recover(name);
        if (kind == SWEEP_RESPONSE) check_no_phantoms(name);
        if (offset == offsets - 1) clean_tasks(name);
      end
    endtask

    task mid_traffic_reset(input bit core, input bit card, input string what);
      realtime released;
      for (int i = 0; i < 8; i++) begin
        int slot;
        slot = next_free_slot();
        submit(slot, options(i % 2 == 0, 4));
        ring(32'h1 << slot);
      end
      #(random_range(15000, 40000) * 1ns);
      #(0.77ns);
      pulse_reset(core, card, RESET_LENGTH);
      released = $realtime;
      after_reset(core, 0, 1'b1, what);
      check_silence(released, 5us, what);
      if (card && !core) wait_axi_idle();
      recover(what);
      spread_tasks(what);
    endtask

    // Reads rung together hold one context each while they drain, so every context carries traffic
    task spread_tasks(input string what);
      for (int i = 0; i < 5; i++) begin
        int slot;
        slot = next_free_slot();
        submit(slot, options(i < 3, 2));
        ring(32'h1 << slot);
      end
      wait_tasks(300us, $sformatf("%s, every context", what));
    endtask

    task test_reset_core();
      release_latency();
      set_poll(32'h20);
      mid_traffic_reset(1'b1, 1'b0, "core reset in traffic");
      set_poll(32'h20);
      reset_sweep(1'b1, 1'b0, SWEEP_COMMAND, SWEEP_OFFSETS, "core reset, command");
      reset_sweep(1'b1, 1'b0, SWEEP_RESPONSE, SWEEP_OFFSETS, "core reset, response");
      set_poll(32'h20);
      reset_sweep(1'b1, 1'b0, SWEEP_READ_COUNT, SWEEP_OFFSETS, "core reset, read block count");
      set_poll(32'h20);
      reset_sweep(1'b1, 1'b0, SWEEP_WRITE_COUNT, SWEEP_OFFSETS, "core reset, write block count");
      set_poll(32'h20);
      write_response_reset_sweep();
    endtask

    // The card side is reset while the held command is a CMD47, once after an odd number of commands and once
    // after an odd number of executes, since each channel has its own request toggle
    task held_execute_reset(input bit count_executes);
      bit hit;
      hit = 0;
      for (int attempt = 0; attempt < 12 && !hit; attempt++) begin
        int slot;
        int unsigned count_before;
        bit seen;
        realtime released;
        set_poll(32'h20 + 8 * attempt);
        slot = next_free_slot();
        count_before = card_execute_count;
        start_task(slot, 1'b0, 4);
        seen = 0;
        for (realtime deadline = $realtime + 80us; !seen && $realtime < deadline; ) begin
          core_cycles(1);
          seen = card_execute_count != count_before;
        end
        if (!seen) begin
          fail("held CMD47: no execute");
          return;
        end
        if ((count_executes ? card_execute_count : card_command_count) % 2 == 0) begin
          bit [31:0] value;
          wait_tasks(200us, "held CMD47 setup");
          if (!count_executes) direct(13, RESPONSE_R1, {card_default_rca, 16'h0}, 32'h0, value);
          continue;
        end
        hit = 1;
        note($sformatf("held CMD47: command %0d, execute %0d, is the CMD47 of slot %0d", card_command_count, card_execute_count, slot));
        #(8us);
        pulse_reset(1'b0, 1'b1, RESET_LENGTH);
        released = $realtime;
        after_reset(1'b0, 0, 1'b0, "held CMD47");
        check_silence(released, 10us, "held CMD47");
        wait_axi_idle();
        recover("held CMD47");
        start_task(next_free_slot(), 1'b0, 4);
        wait_tasks(200us, "after held CMD47");
      end
      if (!hit) fail($sformatf("held CMD47: no CMD47 with an odd %s count", count_executes ? "execute" : "command"));
    endtask

    task test_reset_card();
      set_poll(32'h20);
      held_execute_reset(1'b1);
      held_execute_reset(1'b0);
      set_poll(32'h20);
      mid_traffic_reset(1'b0, 1'b1, "card reset in traffic");
      reset_sweep(1'b0, 1'b1, SWEEP_COMMAND, SWEEP_OFFSETS, "card reset, command");
      reset_sweep(1'b0, 1'b1, SWEEP_RESPONSE, SWEEP_OFFSETS, "card reset, response");
      set_poll(32'h20);
      reset_sweep(1'b0, 1'b1, SWEEP_READ_COUNT, SWEEP_OFFSETS, "card reset, read block count");
      set_poll(32'h20);
      reset_sweep(1'b0, 1'b1, SWEEP_WRITE_COUNT, SWEEP_OFFSETS, "card reset, write block count");
      commit_reset_sweep();
      phy_reset_recovery();
    endtask

    task test_reset_both();
      bit [31:0] argument;
      argument = {card_default_rca, 16'h0};
      for (int iteration = 0; iteration < 10; iteration++) begin
        int kind;
        int tasks_started;
        int first_command;
        bit direct_written;
        bit direct_waits;
        realtime released;
        string name;
        kind = random_range(0, 3);
        name = $sformatf("reset %0d kind %0d", iteration, kind);
        set_poll(random_range(16, 300));
        tasks_started = random_range(0, 6);
        for (int i = 0; i < tasks_started; i++) begin
          int slot;
          slot = next_free_slot();
          submit(slot, options(random32() % 2 == 0, random_range(1, 4)));
          ring(32'h1 << slot);
        end
        first_command = card_commands.size();
        direct_written = random32() % 2 == 0;
        if (direct_written) direct_start(13, RESPONSE_R1, argument);
        #(random_range(0, 40000) * 1ns);
        #(random_range(0, 7499) * 1ps);
        direct_waits = kind == 1 && direct_written && find_exact_command(first_command, 13, argument) < 0;
        if (direct_waits) begin
          wait_command_idle(name);
          direct_waits = find_exact_command(first_command, 13, argument) < 0;
        end
        case (kind)
          0: pulse_reset(1'b1, 1'b0, RESET_LENGTH);
          1: pulse_reset(1'b0, 1'b1, RESET_LENGTH);
          2: pulse_reset(1'b1, 1'b1, RESET_LENGTH);
          default: begin
            // Overlapping: card first, core a little later, both released together
            realtime skew;
            skew = random_range(1, 60) * 1ns;
            reset_epoch++;
            reset_time = $realtime;
            vif.card_rst_n = 0;
            vif.card_rst_pin_n = 0;
            #(skew);
            reset_epoch++;
            reset_time = $realtime;
            vif.core_rst_n = 0;
            vif.core_rst_pin_n = 0;
            core_reset(1'b0);
            #(RESET_LENGTH);
            vif.core_rst_n = 1;
            vif.core_rst_pin_n = 1;
            vif.card_rst_n = 1;
            vif.card_rst_pin_n = 1;
          end
        endcase
        released = $realtime;
        if (kind == 1) after_reset(1'b0, random_range(0, 2), 1'b0, name);
        else after_reset(1'b1, random_range(0, 2), iteration % 3 == 0, name);
        check_silence(released, 1us, name, direct_waits ? 13 : -1, argument);
        if (kind == 1 && direct_written) check_direct_across_reset(first_command, 13, argument, released, name);
        if (kind == 1) wait_axi_idle();
        recover(name);
        clean_tasks(name);
      end
    endtask

    task expect_error_task(input bit read, input int blocks, input int error, input string what);
      int slot;
      task_options_t layout;
      slot = next_free_slot();
      layout = options(read, blocks);
      layout.expected_error = error;
      submit(slot, layout);
      ring(32'h1 << slot);
      wait_tasks(300us, what);
    endtask

    task expect_recovery(input int unsigned earlier, input int state, input string what);
      bit seen;
      seen = 0;
      foreach (recovery_states[i]) seen |= recovery_states[i] == state;
      if (recoveries != earlier + 1) fail($sformatf("%s: %0d recoveries, expected one", what, recoveries - earlier));
      else if (!seen) fail($sformatf("%s: the recovery read card states%s, never %0d", what, state_list(recovery_states), state));
    endtask

    // A read block CRC error is not a failed phase, so the queue goes on without recovery
    task expect_no_recovery(input int unsigned earlier, input string what);
      bit [31:0] value;
      if (recoveries != earlier) fail($sformatf("%s: %0d recoveries, expected none", what, recoveries - earlier));
      read_register(REG_STATUS, value);
      if (value[STATUS_RECOVERY]) fail($sformatf("%s: RECOVERY set", what));
      read_register(REG_IRQ_STATUS, value);
      if (value[IRQ_RECOVERY_ENTERED]) fail($sformatf("%s: RECOVERY_ENTERED set", what));
      if (card_state != 4) fail($sformatf("%s: the card is in state %0d, not back in the transfer state", what, card_state));
    endtask

    task test_errors();
      int slot;
      int behind;
      int unsigned earlier;
      bit [31:0] value;
      task_options_t layout;
      set_poll(32'h40);
      register_patterns();
      set_poll(32'h40);

      // Command errors on the queueing pair
      fault_command_index = 45;
      fault_command_kind = FAULT_BAD_CRC;
      slot = next_free_slot();
      layout = options(1'b0, 2);
      layout.expected_error = ERROR_COMMAND;
      submit(slot, layout);
      ring(32'h1 << slot);
      wait_tasks(200us, "CMD45 response CRC");
      if (card_queue_mask[slot]) direct(48, RESPONSE_R1B, {11'b0, slot[4:0], 16'h2}, 32'h0, value);
      clean_tasks("after CMD45 response CRC");

      fault_command_index = 44;
      fault_command_kind = FAULT_NO_RESPONSE;
      expect_error_task(1'b1, 2, ERROR_COMMAND, "CMD44 response timeout");
      clean_tasks("after CMD44 timeout");

      fault_command_index = 44;
      fault_command_kind = FAULT_STATUS_ERROR;
      expect_error_task(1'b0, 1, ERROR_COMMAND, "CMD44 status error bit");
      clean_tasks("after CMD44 status error");

      // Tolerated lateness
      fault_command_index = 44;
      fault_command_kind = FAULT_LATE;
      fault_command_value = 60;
      expect_error_task(1'b1, 1, ERROR_NONE, "CMD44 response after 60 clocks");
      slot = next_free_slot();
      fault_read_late_task = slot;
      fault_read_late_clocks = 600;
      start_task(slot, 1'b1, 2);
      wait_tasks(200us, "late read data");

      // Data errors, the read CRC error with a write behind it
      slot = next_free_slot();
      fault_read_crc_task = slot;
      fault_read_crc_block = 1;
      layout = options(1'b1, 4);
      layout.expected_error = ERROR_DATA_CRC;
      submit(slot, layout);
      behind = next_free_slot();
      submit(behind, options(1'b0, 2));
      earlier = recoveries;
      ring(32'h1 << slot);
      ring(32'h1 << behind);
      wait_tasks(200us, "read data CRC");
      if (slots[slot].memory_written > 128) fail($sformatf("read data CRC: %0d words reached memory, but only block 0 was good", slots[slot].memory_written));
      expect_no_recovery(earlier, "read data CRC");
      clean_tasks("after read data CRC");

      // The failed phases below put the queue into recovery, which wait_tasks leaves as software does
      slot = next_free_slot();
      fault_write_status_task = slot;
      fault_write_status_block = 1;
      layout = options(1'b0, 4);
      layout.expected_error = ERROR_WRITE_STATUS;
      submit(slot, layout);
      earlier = recoveries;
      ring(32'h1 << slot);
      wait_tasks(200us, "write CRC status");
      if (slots[slot].card_blocks != 1) fail($sformatf("write CRC status: %0d good blocks reached the card, expected 1", slots[slot].card_blocks));
      expect_recovery(earlier, 6, "write CRC status");
      clean_tasks("after write CRC status");

      write_register(REG_READ_TIMEOUT, 32'd200);
      slot = next_free_slot();
      fault_read_silent_task = slot;
      layout = options(1'b1, 2);
      layout.expected_error = ERROR_DATA_TIMEOUT;
      submit(slot, layout);
      earlier = recoveries;
      ring(32'h1 << slot);
      wait_tasks(200us, "read timeout");
      expect_recovery(earlier, 5, "read timeout");
      write_register(REG_READ_TIMEOUT, 32'hFFFF);
      clean_tasks("after read timeout");

      write_register(REG_BUSY_TIMEOUT, 32'd40);
      slot = next_free_slot();
      fault_busy_task = slot;
      fault_busy_block = 1;
      fault_busy_clocks = 1000;
      layout = options(1'b0, 2);
      layout.expected_error = ERROR_BUSY_TIMEOUT;
      submit(slot, layout);
      earlier = recoveries;
      ring(32'h1 << slot);
      wait_tasks(200us, "busy timeout");
      expect_recovery(earlier, 7, "busy timeout");
      write_register(REG_BUSY_TIMEOUT, 32'hFFFF);
      clean_tasks("after busy timeout");

      // AXI error responses
      slot = next_free_slot();
      layout = options(1'b0, 4);
      layout.min_pieces = 3;
      layout.slave_error = 1;
      submit(slot, layout);
      ring(32'h1 << slot);
      wait_tasks(200us, "SLVERR on read");
      slot = next_free_slot();
      layout = options(1'b1, 4);
      layout.min_pieces = 3;
      layout.slave_error = 1;
      submit(slot, layout);
      ring(32'h1 << slot);
      wait_tasks(200us, "SLVERR on write");
      slot = next_free_slot();
      layout = options(1'b0, 2);
      layout.min_pieces = 2;
      layout.slave_error = 2;
      submit(slot, layout);
      ring(32'h1 << slot);
      wait_tasks(200us, "DECERR on read");
      slot = next_free_slot();
      layout = options(1'b1, 2);
      layout.min_pieces = 2;
      layout.slave_error = 2;
      submit(slot, layout);
      ring(32'h1 << slot);
      wait_tasks(200us, "DECERR on write");
      clean_tasks("after AXI errors");

      // Lists that end early
      slot = next_free_slot();
      layout = options(1'b0, 4);
      layout.short_bytes = 3 * 512 + 100;
      submit(slot, layout);
      ring(32'h1 << slot);
      wait_tasks(200us, "short list, write");
      slot = next_free_slot();
      layout = options(1'b1, 4);
      layout.short_bytes = 2 * 512 + 36;
      submit(slot, layout);
      ring(32'h1 << slot);
      wait_tasks(200us, "short list, read");
      slot = next_free_slot();
      layout = options(1'b0, 3);
      layout.min_pieces = 3;
      layout.zero_entry = 2;
      layout.no_end = 0;
      submit(slot, layout);
      ring(32'h1 << slot);
      wait_tasks(200us, "zero-length entry");
      clean_tasks("after short lists");

      // Direct command checks
      write_register(REG_IRQ_ENABLE, 32'h1 << IRQ_DIRECT_DONE);
      fault_command_index = 13;
      fault_command_kind = FAULT_BAD_CRC;
      direct(13, RESPONSE_R1, {card_default_rca, 16'h0}, 32'h2, value);
      fault_command_index = 13;
      fault_command_kind = FAULT_NO_RESPONSE;
      direct(13, RESPONSE_R1, {card_default_rca, 16'h0}, 32'h4, value);
      fault_command_index = 13;
      fault_command_kind = FAULT_BAD_INDEX;
      direct(13, RESPONSE_R1, {card_default_rca, 16'h0}, 32'h8, value);
      fault_command_index = 13;
      fault_command_kind = FAULT_BAD_END;
      direct(13, RESPONSE_R1, {card_default_rca, 16'h0}, 32'h10, value);
      fault_command_index = 13;
      fault_command_kind = FAULT_STATUS_ERROR;
      direct(13, RESPONSE_R1, {card_default_rca, 16'h0}, 32'h0, value);
      if (!value[22]) fail($sformatf("direct CMD13: DIRECT_RESPONSE0 0x%08h lost the status error bit", value));
      direct_start(13, RESPONSE_R1, {card_default_rca, 16'h0});
      begin
        realtime deadline;
        deadline = $realtime + 20us;
        while (!vif.irq && $realtime < deadline) core_cycles(1);
        if (!vif.irq) fail("direct command: irq did not rise with DIRECT_DONE enabled");
        write_register(REG_IRQ_STATUS, 32'h1 << IRQ_DIRECT_DONE);
        core_cycles(2);
        if (vif.irq) fail("direct command: irq stays high after DIRECT_DONE was cleared");
      end
      write_register(REG_IRQ_ENABLE, 32'h0);
      write_register(REG_BUSY_TIMEOUT, 32'd60);
      fault_command_index = 48;
      fault_command_kind = FAULT_BUSY;
      fault_command_value = 400;
      direct(48, RESPONSE_R1B, 32'h1, 32'h20, value);
      #(10us);
      write_register(REG_BUSY_TIMEOUT, 32'hFFFF);
      direct(13, RESPONSE_R1, {card_default_rca, 16'h0}, 32'h0, value);
      if (value[12:9] != 4) fail($sformatf("direct CMD13: card status 0x%08h", value));
      clean_tasks("after direct command errors");

      // Response checks of every type
      response_checks();
      fault_command_index = 45;
      fault_command_kind = FAULT_BAD_TRANSMISSION;
      slot = next_free_slot();
      layout = options(1'b1, 1);
      layout.expected_error = ERROR_COMMAND;
      submit(slot, layout);
      ring(32'h1 << slot);
      wait_tasks(200us, "CMD45 response transmission bit");
      if (card_queue_mask[slot]) direct(48, RESPONSE_R1B, {11'b0, slot[4:0], 16'h2}, 32'h0, value);
      clean_tasks("after response checks");

      // Executes whose response fails
      failed_execute(1'b1, FAULT_BAD_CRC);
      failed_execute(1'b0, FAULT_BAD_END);
      clean_tasks("after failed executes");

      // List reads with error responses, and a task with no blocks
      list_fetch_error(1'b1, 1'b0);
      list_fetch_error(1'b0, 1'b0);
      list_fetch_error(1'b1, 1'b1);
      list_fetch_error(1'b0, 1'b1);
      zero_block_count();
      context_write_errors();
      clean_tasks("after list errors");

      response_limit();
      clean_tasks("after the response limit");

      ident_mode_execute();
      clean_tasks("after IDENT_MODE");

      data_error_states();
    endtask

    task test_axi_ready();
      for (int mode = AXI_TOGGLE; mode <= AXI_RANDOM; mode++) begin
        axi_mode = mode;
        for (int i = 0; i < 10; i++) begin
          int slot;
          task_options_t layout;
          slot = next_free_slot();
          layout = options(i % 2 == 0, random_range(2, 8));
          layout.min_pieces = 6;
          layout.max_pieces = 24;
          layout.max_gap = 64;
          submit(slot, layout);
          ring(32'h1 << slot);
        end
        wait_tasks(2ms, mode == AXI_TOGGLE ? "ready toggling" : "random stalls");
      end
      axi_mode = AXI_FAST;
    endtask

    task identify();
      bit [31:0] value;
      bit [31:0] response [4];
      int polls;

      write_register(REG_CONTROL, (32'h1 << CONTROL_IDENT_MODE) | (32'h1 << CONTROL_PHY_RESET));
      #(2us);
      if (vif.phy_rst_n !== 1'b0) fail("identification: PHY_RESET does not drive phy_rst_n low");
      write_register(REG_CONTROL, 32'h1 << CONTROL_IDENT_MODE);
      #(3us);
      if (vif.phy_rst_n !== 1'b1) fail("identification: phy_rst_n stays low");
      ident_check = 1;

      direct(0, RESPONSE_NONE, 32'h0, 32'h0, value, 2ms);
      polls = 0;
      do begin
        direct(1, RESPONSE_R3, 32'h40FF_8080, 32'h0, value, 2ms);
        polls++;
      end while (!value[31] && polls < 8);
      if (value != 32'hC0FF_8080) fail($sformatf("identification: OCR 0x%08h", value));
      if (polls != card_ocr_busy_polls + 1) fail($sformatf("identification: ready after %0d CMD1", polls));
      direct(2, RESPONSE_R2, 32'h0, 32'h0, value, 2ms);
      for (int i = 0; i < 4; i++) read_register(REG_DIRECT_RESPONSE0 + 4 * i, response[i]);
      if ({response[3][23:0], response[2], response[1], response[0]} != CARD_CID) begin
        fail($sformatf("identification: CID 0x%06h_%08h_%08h_%08h", response[3][23:0], response[2], response[1], response[0]));
      end
      direct(3, RESPONSE_R1, 32'h0002_0000, 32'h0, value, 2ms);
      direct(7, RESPONSE_R1B, 32'h0002_0000, 32'h0, value, 2ms);
      direct(6, RESPONSE_R1B, 32'h030F_0100, 32'h0, value, 2ms);
      ident_check = 0;
      card_address = 16'h0002;
      write_register(REG_CARD_ADDRESS, card_address);
      enable_queue("identification");
      card_cycles(300);
      if (stopped_cycles > 0 || clock_enable_gap > 0) fail("identification: the clock still stops after IDENT_MODE");
      if (card_device_state != 4 || !card_queue_mode) fail("identification: the device did not reach command queuing");
    endtask

    task test_init_clock_stop();
      int slot;
      int stop_at;
      realtime latency;
      bit issued;
      realtime correction;
      int missing_command;
      int missing_response;

      identify();
      set_poll(32'h40);
      clean_tasks("after identification");

      // Direct command latency from its register write to its start bit
      write_register(REG_DIRECT_ARGUMENT, 32'h0002_0000);
      begin
        int first;
        realtime written;
        bit [31:0] status;
        bit done;
        first = card_commands.size();
        written = $realtime;
        write_register(REG_DIRECT_COMMAND, (RESPONSE_R1 << 8) | 13);
        direct_wait(20us, status, done);
        if (card_commands.size() == first || !done) begin
          fail("clock stop: direct CMD13 not seen");
          return;
        end
        latency = card_commands[first].start_time - written;
      end

      // A long read fills the ring while AXI writes are held, so the clock stops at each block boundary.
      // Each round frees one block and aims a direct CMD13 so that the next stop falls on a bit not yet hit:
      // command bit k lies k - 1 clocks after the start bit, response bit q lies q + 48 clocks after it.
      axi_write_hold = 1;
      slot = next_free_slot();
      begin
        task_options_t layout;
        layout = options(1'b1, 120);
        layout.max_pieces = 3;
        layout.max_gap = 16;
        submit(slot, layout);
        ring(32'h1 << slot);
      end
      while (stopped_cycles < 8) card_cycles(1);
      track_clock_stops = 1;
      stop_at = 1;
      issued = 0;
      correction = 0ns;

      for (int round = 0; round < 114; round++) begin
        longint block_end;
        realtime issue;
        int unsigned beats;
        int aim;

        aim = -1;
        for (int distance = 0; distance <= 95 && aim < 0; distance++) begin
          if (distance <= 46 && !stop_command_cover[distance + 1]) aim = distance;
          if (distance >= 49 && !stop_response_cover[distance - 48]) aim = distance;
        end
        if (aim < 0) break;

        // Drain one block and follow the clock back until the next block starts
        axi_write_hold = 0;
        beats = axi_write_beats;
        block_end = card_block_end_clock;
        while (axi_write_beats < beats + 128) core_cycles(1);
        axi_write_hold = 1;
        while (card_block_end_clock == block_end) card_cycles(1);
        block_end = card_block_end_clock;

        // The previous command finishes now that the clock runs
        if (issued) begin
          bit [31:0] status;
          bit done;
          direct_wait(4us, status, done);
          if (!done) fail($sformatf("clock stop: direct CMD13 of round %0d did not finish", round - 1));
          else if (status != 0) fail($sformatf("clock stop: direct CMD13 status 0x%02h in round %0d", status, round - 1));
          issued = 0;
        end

        // Queued traffic now and then
        if (round % 20 == 5 && live_count() < 16) start_task(next_free_slot(), 1'b0, 1);

        issue = $realtime + (block_end + stop_at - card_clock_count - aim) * card_period - correction - latency;
        if (issue > $realtime) #(issue - $realtime);
        if (stopped_cycles == 0) begin
          write_register(REG_DIRECT_COMMAND, (RESPONSE_R1 << 8) | 13);
          issued = 1;
        end
        while (stopped_cycles < 6) card_cycles(1);
        if (round == 0) begin
          stop_at = stop_clock - block_end;
          note($sformatf("clock stop: the clock stops %0d clocks after a block end bit, command latency %0.1f ns", stop_at, latency));
        end else if (stop_distance - aim == 1 || stop_distance - aim == -1) begin
          // The start bit moves by whole card clocks while the write moves by core cycles, so a miss by one
          // clock is corrected by one core cycle to avoid stepping over the target
          correction -= (stop_distance - aim) * core_period;
        end else if (stop_distance - aim >= -6 && stop_distance - aim <= 6) begin
          correction -= (stop_distance - aim) * card_period;
        end else if (stop_distance > 150) begin
          // The start bit came after the stop, so aim a clock earlier
          correction += card_period;
        end
        if (trace) note($sformatf("clock stop: round %0d aimed at %0d, stopped %0d clocks after a start bit, correction %0.1f ns", round, aim, stop_distance, correction));
      end
      track_clock_stops = 0;
      axi_write_hold = 0;
      if (issued) begin
        bit [31:0] status;
        bit done;
        direct_wait(20us, status, done);
        if (!done || status != 0) fail($sformatf("clock stop: last direct CMD13 done %0d status 0x%02h", done, status));
      end
      wait_tasks(1ms, "clock stop");

      missing_command = 0;
      missing_response = 0;
      for (int i = 1; i < 48; i++) begin
        if (!stop_command_cover[i]) missing_command++;
        if (!stop_response_cover[i]) missing_response++;
      end
      note($sformatf("clock stop: %0d stops, %0d command and %0d response bit positions not hit", clock_stops, missing_command, missing_response));
      if (missing_command > 0 || missing_response > 0) begin
        string list;
        list = "";
        for (int i = 1; i < 48; i++) if (!stop_command_cover[i]) list = {list, $sformatf(" c%0d", i)};
        for (int i = 1; i < 48; i++) if (!stop_response_cover[i]) list = {list, $sformatf(" r%0d", i)};
        fail($sformatf("clock stop: bit positions never stopped:%s", list));
      end
    endtask

    task test_discard_load();
      localparam int TOTAL = 64;
      int created;
      int discards;
      bit [31:0] done;
      bit [31:0] fresh;
      realtime deadline;
      int since_discard;

      set_poll(32'h40);
      created = 0;
      fresh = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        submit(slot, options(created % 4 != 0, 2));
        fresh[slot] = 1;
        created++;
      end
      ring(fresh);
      discards = 0;
      since_discard = 0;
      deadline = $realtime + 3ms;
      while (live_count() > 0 && $realtime < deadline) begin
        service(done);
        fresh = 0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (done[slot]) since_discard++;
          if (done[slot] && created < TOTAL) begin
            submit(slot, options(created % 4 != 0, 2));
            fresh[slot] = 1;
            created++;
          end
        end
        if (fresh != 0) ring(fresh);
        if (discards < 10 && since_discard >= 4) discard_ready_task(discards, since_discard);
      end
      if (live_count() > 0) report_hang("discard under load");
      if (discards < 10) fail($sformatf("discard under load: only %0d discards of READY tasks", discards));
      note($sformatf("discard under load: %0d tasks, %0d discards", created, discards));
    endtask

    // Discard one READY task; its CMD48 must go at the next task end, ahead of the next execute
    task discard_ready_task(inout int discards, inout int since_discard);
      for (int probe = 0; probe < SLOTS; probe++) begin
        int slot;
        int state;
        int error;
        bit [31:0] word;
        bit accepted;
        realtime asked;
        int first;
        int found;
        int executes;
        slot = random32() % SLOTS;
        if (!slots[slot].live) continue;
        slot_status(slot, state, error, word);
        if (!word[4] || (state != STATE_READY && state != STATE_STAGED)) continue;
        first = card_commands.size();
        asked = $realtime;
        discard(slot, 1'b0, accepted);
        if (!accepted) return;
        expect_only(slot, ERROR_DISCARDED);
        discards++;
        since_discard = 0;
        found = -1;
        while (found < 0 && $realtime < asked + 30us) begin
          #(200ns);
          for (int i = first; i < card_commands.size(); i++) begin
            if (card_commands[i].index == 48) begin
              found = i;
              break;
            end
          end
        end
        if (found < 0) begin
          fail($sformatf("discard under load: no CMD48 within 30 us of the discard of slot %0d", slot));
          return;
        end
        executes = 0;
        for (int i = first; i < found; i++) executes += card_commands[i].index == 46 || card_commands[i].index == 47;
        if (executes > 1) fail($sformatf("discard under load: %0d executes went ahead of the CMD48 for slot %0d", executes, slot));
        return;
      end
    endtask

    // Response checks of R2 and R3, with the card taken back to identification
    task identify_again(input int ocr_polls);
      bit [31:0] value;
      direct(0, RESPONSE_NONE, 32'h0, 32'h0, value);
      for (int i = 0; i < ocr_polls; i++) direct(1, RESPONSE_R3, 32'h40FF_8080, 32'h0, value);
      if (!value[31]) fail($sformatf("response checks: OCR 0x%08h after %0d CMD1", value, ocr_polls));
    endtask

    task response_checks();
      bit [31:0] value;
      bit [31:0] response [4];
      int r2_faults [4] = '{FAULT_BAD_CRC, FAULT_BAD_END, FAULT_BAD_INDEX, FAULT_BAD_TRANSMISSION};
      bit [31:0] r2_status [4] = '{32'h2, 32'h10, 32'h8, 32'h8};

      card_skip_identification = 0;
      direct(0, RESPONSE_NONE, 32'h0, 32'h0, value);

      // R3: a zero in each bit of the CRC field, then a bad index, end bit, timeout and transmission bit
      for (int position = 0; position < 7; position++) begin
        fault_command_index = 1;
        fault_command_kind = FAULT_BAD_CRC;
        fault_crc_bit = position;
        direct(1, RESPONSE_R3, 32'h40FF_8080, 32'h2, value);
      end
      fault_command_index = 1;
      fault_command_kind = FAULT_BAD_INDEX;
      direct(1, RESPONSE_R3, 32'h40FF_8080, 32'h8, value);
      fault_command_index = 1;
      fault_command_kind = FAULT_BAD_END;
      direct(1, RESPONSE_R3, 32'h40FF_8080, 32'h10, value);
      fault_command_index = 1;
      fault_command_kind = FAULT_NO_RESPONSE;
      direct(1, RESPONSE_R3, 32'h40FF_8080, 32'h4, value);
      fault_command_index = 1;
      fault_command_kind = FAULT_BAD_TRANSMISSION;
      direct(1, RESPONSE_R3, 32'h40FF_8080, 32'h8, value);
      direct(1, RESPONSE_R3, 32'h40FF_8080, 32'h0, value);
      if (value != 32'hC0FF_8080) fail($sformatf("response checks: OCR 0x%08h", value));

      // R2: each fault costs an identification, since the card leaves READY on CMD2
      fault_command_index = 2;
      fault_command_kind = FAULT_NO_RESPONSE;
      direct(2, RESPONSE_R2, 32'h0, 32'h4, value);
      foreach (r2_faults[i]) begin
        fault_command_index = 2;
        fault_command_kind = r2_faults[i];
        fault_crc_bit = r2_faults[i] == FAULT_BAD_CRC ? 5 : 0;
        direct(2, RESPONSE_R2, 32'h0, r2_status[i], value);
        identify_again(card_ocr_busy_polls + 1);
      end
      fault_crc_bit = 0;
      direct(2, RESPONSE_R2, 32'h0, 32'h0, value);
      for (int i = 0; i < 4; i++) read_register(REG_DIRECT_RESPONSE0 + 4 * i, response[i]);
      if ({response[3][23:0], response[2], response[1], response[0]} != CARD_CID) fail("response checks: CID after the faulty R2");
      direct(3, RESPONSE_R1, {card_default_rca, 16'h0}, 32'h0, value);
      direct(7, RESPONSE_R1B, {card_default_rca, 16'h0}, 32'h0, value);
      direct(6, RESPONSE_R1B, 32'h030F_0100, 32'h0, value);
      card_skip_identification = 1;
      if (card_device_state != 4 || !card_queue_mode) fail("response checks: the device did not return to command queuing");

      // R1 transmission bit, which the CRC covers too
      fault_command_index = 13;
      fault_command_kind = FAULT_BAD_TRANSMISSION;
      direct(13, RESPONSE_R1, {card_default_rca, 16'h0}, 32'hA, value);
    endtask

    // An execute whose response fails ends the task at once with error 1. The card has started the phase
    // anyway, so the recovery finds it in the data or receive state and stops it with CMD12.
    task failed_execute(input bit read, input int fault);
      int slot;
      int unsigned earlier;
      task_options_t layout;
      string name;
      name = $sformatf("failed CMD%0d response", read ? 46 : 47);
      slot = next_free_slot();
      fault_command_index = read ? 46 : 47;
      fault_command_kind = fault;
      layout = options(read, 3);
      layout.expected_error = ERROR_COMMAND;
      submit(slot, layout);
      earlier = recoveries;
      ring(32'h1 << slot);
      wait_tasks(100us, name);
      expect_recovery(earlier, read ? 5 : 6, name);
      if (card_queue_mask != 0) fail($sformatf("%s: the device still holds a task after the recovery", name));
    endtask

    // Failed data phases with tasks behind them
    localparam int FAIL_EXECUTE_READ = 0;
    localparam int FAIL_EXECUTE_WRITE = 1;
    localparam int LOST_EXECUTE_READ = 2;
    localparam int LOST_EXECUTE_WRITE = 3;
    localparam int READ_SILENT = 4;
    localparam int READ_LATE = 5;
    localparam int WRITE_REFUSED = 6;
    localparam int TOKEN_MISSING = 7;
    localparam int BUSY_LONG = 8;
    localparam int READ_CRC = 9;
    localparam int PHASE_KINDS = 10;

    task data_error_states();
      for (int kind = 0; kind < PHASE_KINDS; kind++) failed_phase_behind(kind);
    endtask

    // Task F fails its data phase while long read X has kept the DAT bus long enough for the rest to line up
    // behind it: read R READY, write W STAGED or READY, read Q that the card never reports ready, and three
    // pairs rung as F fails, so that at least one is still PENDING when the queue enters recovery. Inside the
    // recovery software rings FREE slot D, which must stay FREE, and discards Q, whose CMD48 must wait. After
    // the recovery D is rung again and every task completes. A read CRC error (error 2) enters no recovery.
    task failed_phase_behind(input int kind);
      string kind_names [PHASE_KINDS] = '{"CMD46 response CRC error", "CMD47 response end bit error", "CMD46 without response",
                                          "CMD47 without response", "read timeout, no block", "read timeout, late block",
                                          "refused write block", "missing CRC status token", "busy timeout", "read block CRC error"};
      int errors [PHASE_KINDS] = '{ERROR_COMMAND, ERROR_COMMAND, ERROR_COMMAND, ERROR_COMMAND, ERROR_DATA_TIMEOUT, ERROR_DATA_TIMEOUT,
                                   ERROR_WRITE_STATUS, ERROR_BUSY_TIMEOUT, ERROR_BUSY_TIMEOUT, ERROR_DATA_CRC};
      int card_states [PHASE_KINDS] = '{5, 6, 4, 4, 5, 5, 6, 6, 7, 4};
      bit read;
      int x;
      int f;
      int r;
      int w;
      int q;
      int d;
      int pairs [3];
      bit [31:0] pair_mask;
      bit d_rung;
      int pending;
      int unsigned earlier;
      realtime deadline;
      task_options_t layout;
      string name;

      name = $sformatf("%s with tasks behind", kind_names[kind]);
      read = kind inside {FAIL_EXECUTE_READ, LOST_EXECUTE_READ, READ_SILENT, READ_LATE, READ_CRC};
      set_poll(32'h40);
      x = next_free_slot();
      f = next_free_slot();
      r = next_free_slot();
      w = next_free_slot();
      q = next_free_slot();
      d = next_free_slot();
      pair_mask = 0;
      foreach (pairs[i]) begin
        pairs[i] = next_free_slot();
        pair_mask |= 32'h1 << pairs[i];
      end
      card_ready_delay_task[w] = 400;
      card_ready_delay_task[q] = 1000000;
      submit(x, options(1'b1, 6));
      layout = options(read, 4);
      layout.expected_error = errors[kind];
      submit(f, layout);
      submit(r, options(1'b1, 2));
      submit(w, options(1'b0, 2));
      submit(q, options(1'b1, 1));
      expect_only(q, ERROR_DISCARDED);
      submit(d, options(1'b0, 1));
      foreach (pairs[i]) submit(pairs[i], options(1'b1, 1));
      ring(32'h1 << x);
      require_state(x, STATE_EXECUTING, 50us, name);
      ring(32'h1 << f);
      ring(32'h1 << r);
      ring(32'h1 << w);
      ring(32'h1 << q);
      require_ready(f, 50us, name);
      require_ready(r, 50us, name);
      require_queued(q, 50us, name);
      if (!card_phase_open) fail($sformatf("%s: X ended before the tasks behind it were ready", name));

      // F's fault, armed while X still runs
      case (kind)
        FAIL_EXECUTE_READ, FAIL_EXECUTE_WRITE, LOST_EXECUTE_READ, LOST_EXECUTE_WRITE: begin
          fault_command_index = read ? 46 : 47;
          fault_command_kind = kind == FAIL_EXECUTE_READ ? FAULT_BAD_CRC : kind == FAIL_EXECUTE_WRITE ? FAULT_BAD_END : FAULT_NO_RESPONSE;
        end
        READ_SILENT: begin
          write_register(REG_READ_TIMEOUT, 32'd300);
          fault_read_silent_task = f;
        end
        READ_LATE: begin
          write_register(REG_READ_TIMEOUT, 32'd300);
          fault_read_late_task = f;
          fault_read_late_clocks = 450;
        end
        WRITE_REFUSED: begin
          fault_write_status_task = f;
          fault_write_status_block = 1;
        end
        TOKEN_MISSING: begin
          write_register(REG_BUSY_TIMEOUT, 32'd60);
          fault_token_task = f;
          fault_token_block = 1;
        end
        BUSY_LONG: begin
          write_register(REG_BUSY_TIMEOUT, 32'd60);
          fault_busy_task = f;
          fault_busy_block = 0;
          fault_busy_clocks = 1500;
        end
        default: begin
          fault_read_crc_task = f;
          fault_read_crc_block = 1;
        end
      endcase
      if (kind != READ_CRC) begin
        recovery_doorbell = d;
        recovery_discard = q;
      end

      // The pairs are rung as the card meets the fault, or about 1.5 us before a read timeout
      for (deadline = $realtime + 100us; $realtime < deadline; ) begin
        card_cycles(1);
        if (kind <= LOST_EXECUTE_WRITE && fault_command_index < 0) break;
        if ((kind == READ_SILENT && fault_read_silent_task < 0) || (kind == READ_LATE && fault_read_late_task < 0)) begin
          #(4.5us);
          break;
        end
        if ((kind == WRITE_REFUSED && fault_write_status_task < 0) || (kind == TOKEN_MISSING && fault_token_task < 0)
            || (kind == BUSY_LONG && fault_busy_task < 0) || (kind == READ_CRC && fault_read_crc_task < 0)) break;
      end
      if ($realtime >= deadline) fail($sformatf("%s: the fault of F never came", name));
      earlier = recoveries;
      ring(pair_mask);

      // Every task completes, after the recovery where there is one
      d_rung = 0;
      for (deadline = $realtime + 400us; live_count() > 0 && $realtime < deadline; ) begin
        bit [31:0] done;
        service(done);
        if (!d_rung && (recoveries != earlier || (kind == READ_CRC && !slots[f].live))) begin
          if (kind == READ_CRC) expect_discard(q, 1'b0, 1'b1, name);
          ring(32'h1 << d);
          d_rung = 1;
        end
        if (done == 0) core_cycles(24);
      end
      if (live_count() > 0) report_hang(name);
      recovery_doorbell = -1;
      recovery_discard = -1;
      card_ready_delay_task[w] = 0;
      card_ready_delay_task[q] = 0;
      write_register(REG_READ_TIMEOUT, 32'hFFFF);
      write_register(REG_BUSY_TIMEOUT, 32'hFFFF);

      // What the recovery met
      if (kind == READ_CRC) begin
        expect_no_recovery(earlier, name);
        return;
      end
      expect_recovery(earlier, card_states[kind], name);
      if (recovery_held_task != (kind == LOST_EXECUTE_READ || kind == LOST_EXECUTE_WRITE)) begin
        fail($sformatf("%s: the card %s task %0d at the CMD48 of the recovery", name, recovery_held_task ? string'("still held") : string'("no longer held"), f));
      end
      pending = 0;
      foreach (pairs[i]) pending += recovery_before[pairs[i]][2:0] == STATE_PENDING;
      note($sformatf("%s: in recovery R 0x%04h, W 0x%04h, Q 0x%04h, pairs 0x%04h 0x%04h 0x%04h", name, recovery_before[r], recovery_before[w],
                     recovery_before[q], recovery_before[pairs[0]], recovery_before[pairs[1]], recovery_before[pairs[2]]));
      if (recovery_before[r][2:0] != STATE_READY || !recovery_before[r][4]) fail($sformatf("%s: R was not READY in recovery, so the case is not reached", name));
      if (recovery_before[q][2:0] != STATE_QUEUED) fail($sformatf("%s: Q was not QUEUED in recovery, so the case is not reached", name));
      if (pending == 0) fail($sformatf("%s: no pair was PENDING in recovery, so the case is not reached", name));
    endtask

    task list_fetch_error(input bit read, input bit first_entry);
      int slot;
      task_options_t layout;
      slot = next_free_slot();
      layout = options(read, 4);
      layout.min_pieces = 5;
      layout.max_pieces = 8;
      layout.link = 0;
      layout.slave_error = first_entry ? 4 : 3;
      submit(slot, layout);
      ring(32'h1 << slot);
      wait_tasks(200us, $sformatf("SLVERR on the list of a %s from entry %0d", read ? "read" : "write", first_entry ? 0 : 2));
    endtask

    task zero_block_count();
      int slot;
      int state;
      int error;
      bit [31:0] word;
      bit reached;
      task_options_t layout;
      slot = next_free_slot();
      layout = options(1'b0, 0);
      layout.expected_error = ERROR_LIST;
      submit(slot, layout);
      ring(32'h1 << slot);
      wait_state(slot, STATE_DONE, 20us, reached);
      slot_status(slot, state, error, word);
      if (!reached || error != ERROR_LIST) fail($sformatf("block count 0: slot %0d in state %0d with error %0d", slot, state, error));
      wait_tasks(20us, "block count 0");
    endtask

    // No data phase starts in IDENT_MODE, so a READY task waits for the mode to end
    task ident_mode_execute();
      int slot;
      int unsigned executes;
      set_poll(32'h100);
      slot = next_free_slot();
      card_ready_delay_task[slot] = 40;
      submit(slot, options(1'b1, 2));
      ring(32'h1 << slot);
      require_state(slot, STATE_QUEUED, 50us, "IDENT_MODE execute");
      write_register(REG_CONTROL, (32'h1 << CONTROL_QUEUE_EN) | (32'h1 << CONTROL_IDENT_MODE));
      executes = card_execute_count;
      #(20us);
      ident_check = 1;
      // The commit may happen in IDENT_MODE, but the execute must wait on the card side
      begin
        int state;
        int error;
        bit [31:0] word;
        realtime deadline;
        deadline = $realtime + 1500us;
        do begin
          core_cycles(20);
          slot_status(slot, state, error, word);
        end while (!word[4] && $realtime < deadline);
        if (!word[4]) fail($sformatf("IDENT_MODE execute: the task was never reported ready, SLOT_STATUS 0x%04h", word[15:0]));
        else note($sformatf("IDENT_MODE execute: reported ready in IDENT_MODE, SLOT_STATUS 0x%04h", word[15:0]));
      end
      #(30us);
      if (card_execute_count != executes || card_phase_open) fail("IDENT_MODE execute: an execute was sent in IDENT_MODE");
      ident_check = 0;
      write_register(REG_CONTROL, 32'h1 << CONTROL_QUEUE_EN);
      wait_tasks(100us, "IDENT_MODE execute");
      card_ready_delay_task[slot] = 0;
      set_poll(32'h40);
    endtask

    // After recovery nothing may start that software did not ask for
    task check_no_phantoms(input string what);
      bit [31:0] value;
      int unsigned commands;
      commands = card_command_count;
      for (int i = 0; i < 300; i++) begin
        core_cycles(1);
        if (vif.axi_arvalid || vif.axi_awvalid || vif.axi_wvalid) begin
          fail($sformatf("%s: an AXI burst after recovery with no task", what));
          break;
        end
      end
      read_register(REG_IRQ_STATUS, value);
      if (value != 0) fail($sformatf("%s: IRQ_STATUS 0x%01h after recovery with nothing started", what, value));
      read_register(REG_COMPLETION, value);
      if (value != 0) fail($sformatf("%s: COMPLETION 0x%08h after recovery with no task", what, value));
      if (card_command_count != commands) fail($sformatf("%s: a command reached the card after recovery with nothing started", what));
    endtask

    // The release passes two flops, and test_mode bypasses them, so the first read after a release is
    // acknowledged exactly two cycles later without test_mode
    task release_latency();
      int unsigned normal;
      int unsigned latency [2];
      bit [31:0] value;
      core_cycles(1);
      #(1ns);
      read_register(REG_ID, value);
      normal = register_ack_cycles;
      for (int mode = 1; mode >= 0; mode--) begin
        string name;
        name = $sformatf("release with test_mode %0d", mode);
        core_cycles(1);
        #(1ns);
        vif.test_mode = mode[0];
        reset_epoch++;
        reset_time = $realtime;
        vif.core_rst_n = 0;
        vif.core_rst_pin_n = 0;
        vif.card_rst_n = 0;
        vif.card_rst_pin_n = 0;
        core_reset(1'b0);
        core_cycles(12);
        #(1ns);
        vif.core_rst_n = 1;
        vif.core_rst_pin_n = 1;
        vif.card_rst_n = 1;
        vif.card_rst_pin_n = 1;
        read_register(REG_ID, value);
        latency[mode] = register_ack_cycles;
        if (value != ID_VALUE || register_aborted) fail($sformatf("%s: first read gives 0x%08h", name, value));
        vif.test_mode = 1'b0;
        check_reset_values(1'b0, name);
        recover(name);
      end
      note($sformatf("reset release: read acknowledged after %0d cycles, %0d after a release, %0d with test_mode", normal, latency[0], latency[1]));
      if (latency[0] != latency[1] + 2) fail($sformatf("reset release: first read after %0d cycles through the synchronizer and %0d with test_mode, expected 2 more", latency[0], latency[1]));
      if (latency[1] < normal) fail($sformatf("reset release: first read after %0d cycles with test_mode, faster than the %0d of normal operation", latency[1], normal));
      clean_tasks("after the release checks");
    endtask

    // Core reset around the write response of a read task's burst: from its last W beat, and from the B handshake
    task write_response_reset_sweep();
      localparam int OFFSETS = 11;
      for (int offset = 0; offset < OFFSETS; offset++) begin
        int slot;
        int unsigned seen;
        realtime released;
        realtime deadline;
        string name;
        name = $sformatf("core reset at a write response, offset %0d", offset);
        slot = next_free_slot();
        seen = offset < 8 ? axi_write_lasts : axi_write_responses;
        start_task(slot, 1'b1, 2);
        deadline = $realtime + 60us;
        while ((offset < 8 ? axi_write_lasts : axi_write_responses) < seen + 3 && $realtime < deadline) core_cycles(1);
        if ($realtime >= deadline) fail($sformatf("%s: no write bursts", name));
        core_cycles(offset < 8 ? offset : offset - 8);
        #(1.1ns);
        pulse_reset(1'b1, 1'b0, RESET_LENGTH);
        released = $realtime;
        after_reset(1'b1, offset % 3, 1'b0, name);
        check_silence(released, 1us, name);
        recover(name);
        check_no_phantoms(name);
        if (offset == OFFSETS - 1) clean_tasks(name);
      end
    endtask

    // Card reset around the commit of a read, so that it meets the context as it starts
    task commit_reset_sweep();
      set_poll(32'h20);
      for (int offset = 8; offset < 28; offset++) begin
        int slot;
        int unsigned reports;
        realtime released;
        realtime deadline;
        string name;
        name = $sformatf("card reset %0d cycles after a ready report", offset);
        slot = next_free_slot();
        reports = ready_report_count[slot];
        start_task(slot, 1'b1, 2);
        deadline = $realtime + 60us;
        while (ready_report_count[slot] == reports && $realtime < deadline) core_cycles(1);
        if (ready_report_count[slot] == reports) fail($sformatf("%s: task never reported ready", name));
        core_cycles(offset);
        #(1.1ns);
        pulse_reset(1'b0, 1'b1, RESET_LENGTH);
        released = $realtime;
        after_reset(1'b0, 0, 1'b0, name);
        check_silence(released, 1us, name);
        wait_axi_idle();
        recover(name);
        check_no_phantoms(name);
      end
      spread_tasks("after the commit sweep");
    endtask

    // Recovery through PHY_RESET, which empties the device's queue, instead of CMD12 and CMD48
    task phy_reset_recovery();
      realtime released;
      int unsigned resets;
      bit [31:0] value;
      set_poll(32'h20);
      for (int i = 0; i < 6; i++) begin
        int slot;
        slot = next_free_slot();
        submit(slot, options(i % 2 == 0, 4));
        ring(32'h1 << slot);
      end
      #(12us);
      #(0.77ns);
      pulse_reset(1'b0, 1'b1, RESET_LENGTH);
      released = $realtime;
      after_reset(1'b0, 0, 1'b0, "PHY_RESET recovery");
      check_silence(released, 2us, "PHY_RESET recovery");
      wait_axi_idle();
      configure();
      resets = card_hardware_resets;
      write_register(REG_CONTROL, (32'h1 << CONTROL_IDENT_MODE) | (32'h1 << CONTROL_PHY_RESET));
      #(2us);
      if (vif.phy_rst_n !== 1'b0) fail("PHY_RESET recovery: phy_rst_n not low");
      read_register(REG_STATUS, value);
      if (!value[STATUS_RECOVERY]) fail("PHY_RESET recovery: RECOVERY cleared by a CONTROL write without QUEUE_EN");
      write_register(REG_CONTROL, 32'h1 << CONTROL_IDENT_MODE);
      #(3us);
      if (vif.phy_rst_n !== 1'b1) fail("PHY_RESET recovery: phy_rst_n stays low");
      if (card_hardware_resets != resets + 1) fail($sformatf("PHY_RESET recovery: %0d hardware resets seen by the card", card_hardware_resets - resets));
      if (card_queue_mask != 0 || card_phase_open || card_parameters_pending) fail("PHY_RESET recovery: the device keeps its queue");

      // The card model returns in command-queue mode, which stands in for a new initialization
      write_register(REG_CONTROL, 32'h0);
      write_register(REG_IRQ_STATUS, 32'hF);
      enable_queue("PHY_RESET recovery");
      check_no_phantoms("PHY_RESET recovery");
      spread_tasks("after PHY_RESET recovery");
    endtask

    function int cycles_since(input realtime since, input realtime moment);
      return int'((moment - since) / core_period);
    endfunction

    function int find_command(input int first, input int index, input int task_id);
      for (int i = first; i < card_commands.size(); i++) begin
        if (card_commands[i].index == index && (task_id < 0 || card_commands[i].argument[20:16] == task_id)) return i;
      end
      return -1;
    endfunction

    // Discard of slot 0 from its doorbell to its CMD45 response. A direct CMD13 holds the command channel at
    // the doorbell, so that the slot waits before its CMD44 goes out. Cycles near the points where the core
    // side moves are taken one by one, from a response end at the card to just after the next start bit.
    // The rest of the pair is taken every 48th cycle, and a long step never passes the start of a window.
    task discard_pair_sweep();
      int events [5];
      int offset;
      int at_once;
      int later;
      int iterations;
      int last_distance;
      bit [31:0] value;

      set_poll(32'h40);
      card_ready_delay_task[0] = 1000000;

      // Timing of the pair without a discard: direct response, CMD44 start and response, CMD45 start and response
      begin
        int first;
        int index;
        realtime rung;
        bit [31:0] status;
        bit done;
        submit(0, options(1'b1, 1));
        first = card_commands.size();
        direct_start(13, RESPONSE_R1, {card_default_rca, 16'h0});
        ring(32'h1);
        rung = register_ack_time;
        require_state(0, STATE_QUEUED, 50us, "pair sweep");
        direct_wait(10us, status, done);
        events = '{-1, -1, -1, -1, -1};
        index = find_command(first, 13, -1);
        if (index >= 0) events[0] = cycles_since(rung, card_commands[index].response_time);
        index = find_command(first, 44, 0);
        if (index >= 0) begin
          events[1] = cycles_since(rung, card_commands[index].start_time);
          events[2] = cycles_since(rung, card_commands[index].response_time);
        end
        index = find_command(first, 45, -1);
        if (index >= 0) begin
          events[3] = cycles_since(rung, card_commands[index].start_time);
          events[4] = cycles_since(rung, card_commands[index].response_time);
        end
        note($sformatf("pair sweep: from the doorbell, direct response %0d, CMD44 %0d to %0d, CMD45 %0d to %0d core cycles",
                       events[0], events[1], events[2], events[3], events[4]));
        expect_discard(0, 1'b0, 1'b1, "pair sweep");
        expect_only(0, ERROR_DISCARDED);
        wait_tasks(100us, "pair sweep");
        if (events[0] < 0 || events[1] < 0 || events[3] < 0 || events[4] < 0) begin
          fail("pair sweep: the pair of slot 0 was not seen");
          return;
        end
      end

      at_once = 0;
      later = 0;
      iterations = 0;
      offset = 0;
      last_distance = 0;
      while (last_distance <= events[4] + 20) begin
        int first;
        int index44;
        int index45;
        int index48;
        realtime rung;
        realtime effect;
        int state;
        int error;
        bit [31:0] word;
        bit [31:0] status;
        bit done;
        string name;

        submit(0, options(iterations % 2 == 0, 1));
        write_register(REG_DISCARD_STATUS, 32'hF);
        first = card_commands.size();
        direct_start(13, RESPONSE_R1, {card_default_rca, 16'h0});
        ring(32'h1);
        rung = register_ack_time;
        core_cycles(offset);
        write_register(REG_DISCARD, 32'h0);
        effect = register_ack_time;
        last_distance = cycles_since(rung, effect);
        name = $sformatf("pair sweep, discard %0d cycles after the doorbell", last_distance);
        slot_status(0, state, error, word);
        read_register(REG_DISCARD_STATUS, value);
        if (!value[DISCARD_ACCEPTED]) fail($sformatf("%s: DISCARD_STATUS 0x%01h", name, value[3:0]));
        expect_only(0, ERROR_DISCARDED);
        if (state == STATE_DONE) begin
          at_once++;
          mark_pending_discard(0);
          if (error != ERROR_DISCARDED) fail($sformatf("%s: DONE with error %0d", name, error));
          index44 = find_command(first, 44, 0);
          if (index44 >= 0 && card_commands[index44].start_time < effect - 2 * core_period) begin
            fail($sformatf("%s: closed at once although its CMD44 had reached the card", name));
          end
        end else begin
          later++;
          if (!word[5]) fail($sformatf("%s: state %0d without DISCARD_PENDING", name, state));
        end
        direct_wait(20us, status, done);
        if (!done || status != 0) fail($sformatf("%s: direct CMD13 done %0d status 0x%02h", name, done, status));
        wait_tasks(100us, name);

        // What the card saw of slot 0
        index44 = find_command(first, 44, 0);
        index45 = index44 < 0 ? -1 : find_command(index44 + 1, 45, -1);
        index48 = find_command(first, 48, 0);
        if (state == STATE_DONE) begin
          if (index44 >= 0 || index48 >= 0) fail($sformatf("%s: closed at once, but CMD%0d reached the card", name, index44 >= 0 ? 44 : 48));
        end else begin
          if (index44 < 0 || index45 < 0 || index48 < 0 || index48 < index45) begin
            fail($sformatf("%s: CMD44 at %0d, CMD45 at %0d and CMD48 at %0d of the card's commands", name, index44, index45, index48));
          end else if (card_commands[index48].argument[3:0] != 4'd2) begin
            fail($sformatf("%s: CMD48 argument 0x%08h", name, card_commands[index48].argument));
          end
        end

        if (last_distance <= 16 || (last_distance >= events[0] && last_distance <= events[1] + 4)
            || (last_distance >= events[2] && last_distance <= events[3] + 4) || last_distance >= events[4]) offset++;
        else if (last_distance < events[0]) offset += events[0] - last_distance < 48 ? events[0] - last_distance : 48;
        else if (last_distance < events[2]) offset += events[2] - last_distance < 48 ? events[2] - last_distance : 48;
        else offset += events[4] - last_distance < 48 ? events[4] - last_distance : 48;
        iterations++;
      end

      // The card takes slot 0 again once its last discard is through
      card_ready_delay_task[0] = 0;
      start_task(0, 1'b0, 1);
      wait_tasks(100us, "pair sweep, slot 0 again");
      note($sformatf("pair sweep: %0d discards, %0d closed at once, %0d through CMD48", iterations, at_once, later));
      if (at_once == 0 || later == 0) fail("pair sweep: the discards did not fall on both sides of CMD44");
    endtask

    // Writes 1 and 0 queued, 0 reported ready, and a whole-queue discard swept across the commit of 0. Once 0 is
    // committed its CMD47 goes ahead of the CMD48, which would otherwise drop a task that the host executes.
    task whole_discard_commit_sweep();
      int committed_at;
      string pattern;
      set_poll(32'h20);
      card_ready_delay_task[1] = 1000000;
      committed_at = -1;
      pattern = "";
      for (int offset = 0; offset < 80; offset++) begin
        int first;
        int unsigned reports;
        bit seen;
        bit accepted;
        int index47;
        int index48;
        string name;
        name = $sformatf("whole-queue discard %0d cycles after the ready report", offset);
        submit(0, options(1'b0, 1));
        submit(1, options(1'b0, 1));
        first = card_commands.size();
        reports = ready_report_count[0];
        ring(32'h2);
        require_queued(1, 50us, name);
        ring(32'h1);
        seen = 0;
        for (realtime deadline = $realtime + 60us; !seen && $realtime < deadline; ) begin
          core_cycles(1);
          seen = ready_report_count[0] != reports;
        end
        if (!seen) begin
          fail($sformatf("%s: task 0 never reported ready", name));
          break;
        end
        core_cycles(offset);
        discard(0, 1'b1, accepted);
        if (!accepted) fail($sformatf("%s: refused with slot 1 QUEUED", name));
        expect_only(1, ERROR_DISCARDED);
        allow(0, ERROR_DISCARDED);
        wait_discard_done(100us, name);
        wait_tasks(100us, name);
        index47 = find_command(first, 47, 0);
        index48 = find_command(first, 48, -1);
        if (last_error[0] == ERROR_NONE) begin
          if (index47 < 0 || index48 < 0 || index48 < index47) fail($sformatf("%s: CMD47 at %0d and CMD48 at %0d of the card's commands", name, index47, index48));
          if (committed_at < 0) committed_at = offset;
        end else if (committed_at >= 0) begin
          fail($sformatf("%s: task 0 discarded although it was committed at offset %0d", name, committed_at));
        end
        pattern = {pattern, last_error[0] == ERROR_NONE ? "E" : "d"};
        if (committed_at >= 0 && offset >= committed_at + 4) break;
      end
      card_ready_delay_task[1] = 0;
      note($sformatf("whole-queue discard around the commit: %s", pattern));
      if (committed_at < 0) fail("whole-queue discard around the commit: task 0 was never committed first");
    endtask

    localparam int PAIR_ONLY = 0;
    localparam int DISCARD_IN_PAIR = 1;
    localparam int DISCARD_BEFORE_PAIR = 2;

    int pair_hits;
    int execute_first;

    // Read A in its data phase, write B READY, read C QUEUED, and the pair of D rung so that A's phase ends
    // inside it. B's execute must not split D's pair. With C discarded after D's pair has started, at most
    // B's execute may go ahead of C's CMD48. With C discarded before D is rung, the CMD48 goes first and
    // D's pair waits for it.
    task phase_end_in_pair(input int kind);
      string mode;
      int rounds;
      pair_hits = 0;
      execute_first = 0;
      case (kind)
        PAIR_ONLY: mode = "no discard";
        DISCARD_IN_PAIR: mode = "discard in the pair";
        default: mode = "discard before the pair";
      endcase
      rounds = kind == DISCARD_BEFORE_PAIR ? 1 : 4;
      for (int round = 0; round < rounds; round++) begin
        int slot_a;
        int slot_b;
        int slot_c;
        int slot_d;
        int first;
        int unsigned blocks_before;
        int index44;
        int index45;
        int index48;
        int execute_b;
        int executes_ahead;
        realtime ahead;
        realtime phase_end;
        realtime asked;
        string name;
        name = $sformatf("phase end in a pair, %s, round %0d", mode, round);
        set_poll(32'h40);
        slot_a = next_free_slot();
        slot_b = next_free_slot();
        slot_c = next_free_slot();
        slot_d = next_free_slot();
        card_ready_delay_task[slot_c] = 1000000;
        submit(slot_a, options(1'b1, 5));
        submit(slot_b, options(1'b0, 1));
        submit(slot_c, options(1'b1, 1));
        submit(slot_d, options(1'b1, 1));
        blocks_before = card_read_blocks_sent;
        ring(32'h1 << slot_a);
        require_state(slot_a, STATE_EXECUTING, 50us, name);
        ring(32'h1 << slot_b);
        ring(32'h1 << slot_c);
        require_ready(slot_b, 50us, name);
        set_poll(32'h600);

        // Ring D so that A's last block ends somewhere in D's pair
        while (card_read_blocks_sent < blocks_before + 4) card_cycles(1);
        ahead = 4.3us - round * 0.8us;
        phase_end = $realtime + 277 * card_period;
        if (phase_end - ahead > $realtime) #(phase_end - ahead - $realtime);
        first = card_commands.size();
        asked = 0;
        if (kind == DISCARD_BEFORE_PAIR) begin
          expect_discard(slot_c, 1'b0, 1'b1, name);
          asked = $realtime;
          expect_only(slot_c, ERROR_DISCARDED);
        end
        ring(32'h1 << slot_d);
        if (kind == DISCARD_IN_PAIR) begin
          realtime deadline;
          deadline = $realtime + 10us;
          while (!card_receiving && $realtime < deadline) core_cycles(1);
          expect_discard(slot_c, 1'b0, 1'b1, name);
          asked = $realtime;
          expect_only(slot_c, ERROR_DISCARDED);
        end
        for (realtime deadline = $realtime + 300us; slots[slot_a].live || slots[slot_b].live || slots[slot_d].live; ) begin
          bit [31:0] done;
          if ($realtime > deadline) begin
            report_hang(name);
            break;
          end
          service(done);
          core_cycles(24);
        end
        if (kind == PAIR_ONLY) begin
          expect_discard(slot_c, 1'b0, 1'b1, name);
          expect_only(slot_c, ERROR_DISCARDED);
        end
        wait_tasks(100us, name);
        card_ready_delay_task[slot_c] = 0;

        index44 = find_command(first, 44, slot_d);
        index45 = index44 < 0 ? -1 : find_command(index44 + 1, 45, -1);
        execute_b = find_command(first, 47, slot_b);
        index48 = find_command(first, 48, slot_c);
        phase_end = 0;
        for (int i = 0; i < card_phases.size(); i++) if (card_phases[i].task_id == slot_a) phase_end = card_phases[i].end_time;
        if (index44 < 0 || index45 < 0 || execute_b < 0 || (kind != PAIR_ONLY && index48 < 0)) begin
          fail($sformatf("%s: CMD44 of D at %0d, CMD45 at %0d, CMD47 of B at %0d, CMD48 for C at %0d", name, index44, index45, execute_b, index48));
        end else begin
          if (phase_end > card_commands[index44].start_time && phase_end < card_commands[index45].response_time) pair_hits++;
          if (index44 < execute_b && index45 > execute_b) fail($sformatf("%s: the execute of B split the pair of D", name));
          executes_ahead = 0;
          if (kind != PAIR_ONLY) begin
            for (int i = first; i < index48; i++) executes_ahead += card_commands[i].index == 46 || card_commands[i].index == 47;
          end
          if (executes_ahead > 0) begin
            execute_first++;
            note($sformatf("%s: discard at %0.1f ns, A's phase end at %0.1f ns, CMD47 of B at %0.1f ns, CMD48 for C at %0.1f ns",
                           name, asked, phase_end, card_commands[execute_b].start_time, card_commands[index48].start_time));
          end
          if (kind == DISCARD_IN_PAIR && executes_ahead > 1) fail($sformatf("%s: %0d executes ahead of the CMD48 for C", name, executes_ahead));
          if (kind == DISCARD_BEFORE_PAIR) begin
            if (asked > phase_end) fail($sformatf("%s: the discard at %0.1f ns came after A's phase end at %0.1f ns", name, asked, phase_end));
            if (executes_ahead > 0) fail($sformatf("%s: the CMD48 for C at %0.1f ns follows the CMD47 of B at %0.1f ns", name, card_commands[index48].start_time, card_commands[execute_b].start_time));
            if (index44 < index48) fail($sformatf("%s: the pair of D started while the CMD48 for C was pending", name));
          end
        end
      end
      note($sformatf("phase end in a pair, %s: %0d of %0d rounds ended A's phase inside D's pair, %0d let an execute ahead of the CMD48",
                     mode, pair_hits, rounds, execute_first));
      if (kind != DISCARD_BEFORE_PAIR && pair_hits == 0) fail("phase end in a pair: no round ended the read inside the pair");
    endtask

    // Reads whose write responses are held keep their contexts, so one more read waits for a context.
    // The read that takes the last context has a short list, so it drops blocks behind held bursts.
    task held_write_responses();
      int slots_used [$];
      int unsigned executes;
      int last;
      int state;
      int error;
      bit [31:0] word;
      realtime released;
      set_poll(32'h40);
      axi_response_hold = 1;
      executes = card_execute_count;
      for (int i = 0; i <= CONTEXTS; i++) begin
        int slot;
        task_options_t layout;
        slot = next_free_slot();
        layout = options(1'b1, i == CONTEXTS - 1 ? 3 : 1);
        if (i == CONTEXTS - 1) layout.short_bytes = 300;
        submit(slot, layout);
        ring(32'h1 << slot);
        slots_used.push_back(slot);
      end
      last = slots_used[CONTEXTS];
      for (realtime deadline = $realtime + 200us; card_execute_count < executes + CONTEXTS && $realtime < deadline; ) #(1us);
      require_state(last, STATE_READY, 100us, "held write responses");
      #(30us);
      slot_status(last, state, error, word);
      if (card_execute_count != executes + CONTEXTS || state != STATE_READY) begin
        fail($sformatf("held write responses: %0d executes with %0d contexts held, last read in state %0d", card_execute_count - executes, CONTEXTS, state));
      end
      axi_response_hold = 0;
      released = $realtime;
      for (realtime deadline = $realtime + 20us; card_execute_count < executes + CONTEXTS + 1 && $realtime < deadline; ) core_cycles(1);
      if (card_execute_count < executes + CONTEXTS + 1) fail("held write responses: no execute after the responses were released");
      else note($sformatf("held write responses: the last read executed %0.0f ns after the release", $realtime - released));
      wait_tasks(100us, "held write responses");
    endtask

    // Long list entries, each at an odd word address, so that bursts split at 4 KB pages inside them.
    // A long read lets writes stage, and the tasks that follow use the other contexts.
    task long_entries();
      int slots_used [4] = '{20, 22, 23, 24};
      bit read [4] = '{1, 0, 0, 0};
      int blocks [4] = '{128, 34, 4, 33};
      int first_words [4] = '{1, 4352, 129, 255};
      int contexts [4];
      bit [7:0] used;
      string list;

      set_poll(32'h40);
      foreach (slots_used[i]) begin
        task_options_t layout;
        layout = options(read[i], blocks[i]);
        layout.odd_start = 1;
        layout.link = 0;
        layout.piece_count = first_words[i] == blocks[i] * 128 ? 1 : 2;
        layout.piece_words[0] = first_words[i];
        layout.piece_words[1] = blocks[i] * 128 - first_words[i];
        layout.regions = blocks[i] > 120 ? 2 : 1;
        submit(slots_used[i], layout);
        contexts[i] = -1;
      end
      foreach (slots_used[i]) ring(32'h1 << slots_used[i]);

      for (realtime deadline = $realtime + 4ms; live_count() > 0 && $realtime < deadline; ) begin
        bit [31:0] done;
        foreach (slots_used[i]) begin
          int state;
          int error;
          bit [31:0] word;
          if (slots[slots_used[i]].live && contexts[i] < 0) begin
            slot_status(slots_used[i], state, error, word);
            if (word[11]) contexts[i] = word[10:8];
          end
        end
        service(done);
        core_cycles(40);
      end
      if (live_count() > 0) report_hang("long entries");
      used = 0;
      list = "";
      foreach (contexts[i]) begin
        if (contexts[i] >= 0) used[contexts[i]] = 1;
        list = {list, $sformatf(" %s%0d:%0d", read[i] ? "R" : "W", blocks[i], contexts[i])};
      end
      note($sformatf("long entries, task:context%s, %0d of %0d contexts used", list, $countones(used), CONTEXTS));
    endtask

    // Read-back of the RW registers through their fields
    task register_patterns();
      bit [11:0] addresses [6] = '{REG_IRQ_ENABLE, REG_POLL_INTERVAL, REG_CARD_ADDRESS, REG_READ_TIMEOUT, REG_BUSY_TIMEOUT, REG_DIRECT_ARGUMENT};
      bit [31:0] masks [6] = '{32'hF, 32'hFFFF, 32'hFFFF, 32'hFF_FFFF, 32'hFF_FFFF, 32'hFFFF_FFFF};
      bit [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'hAAAA_AAAA, 32'h5555_5555, 32'h0000_0000};
      bit [31:0] value;
      foreach (patterns[p]) begin
        foreach (addresses[i]) write_register(addresses[i], patterns[p] ^ (32'h0101_0101 << i));
        foreach (addresses[i]) begin
          read_register(addresses[i], value);
          if ((value & masks[i]) != ((patterns[p] ^ (32'h0101_0101 << i)) & masks[i])) begin
            fail($sformatf("register 0x%03h reads 0x%08h after writing 0x%08h", addresses[i], value, patterns[p] ^ (32'h0101_0101 << i)));
          end
        end
      end
      write_register(REG_IRQ_ENABLE, 32'h0);
      write_register(REG_DIRECT_ARGUMENT, 32'h0);
      configure();
      enable_queue("register patterns");
    endtask

    // Response start at the latest clock allowed. A direct CMD13 finds the latest start that the block takes
    // (at least the 64 clocks of Ncr), and both executes must take a response that starts then too.
    task response_limit();
      bit [31:0] value;
      bit [31:0] status;
      bit done;
      int latest;
      latest = 61;
      for (int delay = 62; delay <= 70; delay++) begin
        fault_command_index = 13;
        fault_command_kind = FAULT_LATE;
        fault_command_value = delay;
        direct_start(13, RESPONSE_R1, {card_default_rca, 16'h0});
        direct_wait(50us, status, done);
        if (!done) begin
          fail($sformatf("response limit: direct CMD13 with Ncr %0d did not finish", delay));
        end else if (status == 0) begin
          if (latest != delay - 1) fail($sformatf("response limit: Ncr %0d taken after a timeout at a shorter Ncr", delay));
          latest = delay;
        end else if (status != 32'h4) begin
          fail($sformatf("response limit: Ncr %0d gives DIRECT_STATUS 0x%02h", delay, status));
        end else if (delay <= 64) begin
          fail($sformatf("response limit: a response %0d clocks after the end bit timed out", delay));
        end
        #(3us);
      end
      note($sformatf("response limit: the latest response start taken is %0d clocks after the end bit", latest));
      if (latest >= 70) fail("response limit: a response 70 clocks after the end bit was taken");
      for (int read = 0; read < 2; read++) begin
        fault_command_index = read ? 46 : 47;
        fault_command_kind = FAULT_LATE;
        fault_command_value = latest;
        expect_error_task(read[0], 2, ERROR_NONE, $sformatf("CMD%0d response after %0d clocks", read ? 46 : 47, latest));
      end
    endtask

    // Staging with nothing executing: the oldest writes take NUM_CONTEXTS - 2 contexts and no more
    task staging_limit();
      int writes [4];
      int staged;
      int expected;
      for (int i = 0; i < 4; i++) begin
        writes[i] = next_free_slot();
        card_ready_delay_task[writes[i]] = 1000000;
        submit(writes[i], options(1'b0, 2));
        ring(32'h1 << writes[i]);
      end
      for (int i = 0; i < 4; i++) require_queued(writes[i], 50us, "staging limit");
      #(10us);
      staged = 0;
      expected = CONTEXTS > 2 ? CONTEXTS - 2 : 0;
      for (int i = 0; i < 4; i++) begin
        int state;
        int error;
        bit [31:0] word;
        slot_status(writes[i], state, error, word);
        if (state == STATE_STAGED) begin
          staged++;
          if (i >= expected) fail($sformatf("staging limit: slot %0d is staged ahead of an older write", writes[i]));
        end
      end
      if (staged != (expected < 4 ? expected : 4)) fail($sformatf("staging limit: %0d writes staged with %0d contexts", staged, CONTEXTS));
      expect_discard(0, 1'b1, 1'b1, "staging limit");
      for (int i = 0; i < 4; i++) begin
        expect_only(writes[i], ERROR_DISCARDED);
        card_ready_delay_task[writes[i]] = 0;
      end
      wait_tasks(100us, "staging limit");
    endtask

    // Executes follow the doorbell order. During a long read every other slot is queued and reported ready,
    // once in one order and once in the reverse one, so that each pair of slots meets in both orders.
    task age_order();
      int order [$];
      for (int i = 0; i < SLOTS; i++) order.push_back(i);
      for (int i = SLOTS - 1; i > 0; i--) begin
        int j;
        int swap;
        j = random_range(0, i);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      for (int round = 0; round < 2; round++) begin
        int slot_a;
        int rung [$];
        int first;
        int position;
        string name;
        name = $sformatf("age order, round %0d", round);
        set_poll(32'h400);
        slot_a = round == 0 ? order[SLOTS - 1] : order[0];
        submit(slot_a, options(1'b1, 36));
        ring(32'h1 << slot_a);
        require_state(slot_a, STATE_EXECUTING, 50us, name);
        first = card_commands.size();
        for (int i = 0; i < SLOTS - 1; i++) begin
          int slot;
          slot = round == 0 ? order[i] : order[SLOTS - 1 - i];
          submit(slot, options(1'b1, 1));
          ring(32'h1 << slot);
          rung.push_back(slot);
        end
        foreach (rung[i]) require_ready(rung[i], 100us, name);
        if (!slots[slot_a].live || !card_phase_open) fail($sformatf("%s: the long read ended before every slot was ready", name));
        wait_tasks(1ms, name);
        position = 0;
        for (int i = first; i < card_commands.size(); i++) begin
          if (card_commands[i].index == 46 && card_commands[i].argument[20:16] != slot_a && position < rung.size()) begin
            if (card_commands[i].argument[20:16] != rung[position]) begin
              fail($sformatf("%s: execute %0d is for task %0d, but task %0d is older", name, position, card_commands[i].argument[20:16], rung[position]));
            end
            position++;
          end
        end
        if (position != rung.size()) fail($sformatf("%s: %0d executes for %0d tasks", name, position, rung.size()));
      end
    endtask

    // A write that fails in each context, then a write longer than the ring through the same context. Reads
    // whose write responses are held keep the lower contexts busy, and a staged write that the card never
    // reports ready keeps the top one, so the write takes context c.
    task context_write_errors();
      for (int c = 1; c < CONTEXTS; c++) begin
        for (int pass = 0; pass < 2; pass++) begin
          int write_slot;
          int parked;
          int unsigned earlier;
          int reads [$];
          task_options_t layout;
          string name;
          name = $sformatf("write %s in context %0d", pass == 0 ? "error" : "after the error", c);
          axi_response_hold = 1;
          for (int i = 0; i < c; i++) begin
            reads.push_back(next_free_slot());
            start_task(reads[i], 1'b1, 1);
          end
          for (realtime deadline = $realtime + c * 30us; $realtime < deadline; ) begin
            bit phases_over;
            phases_over = !card_phase_open;
            foreach (reads[i]) phases_over &= slots[reads[i]].phase_ended;
            if (phases_over) break;
            #(1us);
          end
          parked = -1;
          if (c < CONTEXTS - 1) begin
            parked = next_free_slot();
            card_ready_delay_task[parked] = 1000000;
            submit(parked, options(1'b0, 1));
            ring(32'h1 << parked);
            require_state(parked, STATE_STAGED, 50us, name);
          end
          write_slot = next_free_slot();
          earlier = recoveries;
          layout = options(1'b0, pass == 0 ? 3 : RING_BLOCKS + 1);
          if (pass == 0) begin
            fault_write_status_task = write_slot;
            fault_write_status_block = 1;
            layout.expected_error = ERROR_WRITE_STATUS;
          end
          submit(write_slot, layout);
          ring(32'h1 << write_slot);
          begin
            int state;
            int error;
            bit [31:0] word;
            realtime deadline;
            deadline = $realtime + 50us;
            do slot_status(write_slot, state, error, word); while (!word[11] && state != STATE_DONE && $realtime < deadline);
            if (word[11] && word[10:8] != c) note($sformatf("%s: the write runs in context %0d", name, word[10:8]));
          end
          #(20us);
          axi_response_hold = 0;
          if (parked >= 0) begin
            for (realtime deadline = $realtime + 300us; live_count() > 1 && $realtime < deadline; ) begin
              bit [31:0] done;
              service(done);
              core_cycles(20);
            end
            expect_discard(parked, 1'b0, 1'b1, name);
            expect_only(parked, ERROR_DISCARDED);
            card_ready_delay_task[parked] = 0;
          end
          wait_tasks(300us, name);
          if (pass == 0) expect_recovery(earlier, 6, name);
        end
      end
    endtask

    // Executes that reach the card between a discard's acceptance and its CMD48, and the CMD48's index in card_commands
    task executes_before_cmd48(input int first, input realtime accepted, input int slot, input realtime limit,
                               output int executes, output int cmd48);
      executes = 0;
      cmd48 = -1;
      for (realtime deadline = $realtime + limit; cmd48 < 0 && $realtime < deadline; ) begin
        #(200ns);
        for (int i = first; i < card_commands.size(); i++) begin
          if (card_commands[i].index == 48 && card_commands[i].argument[20:16] == slot) begin
            cmd48 = i;
            break;
          end
        end
      end
      for (int i = first; i < (cmd48 < 0 ? card_commands.size() : cmd48); i++) begin
        if ((card_commands[i].index == 46 || card_commands[i].index == 47) && card_commands[i].start_time > accepted) executes++;
      end
    endtask

    // Message model, CMD48 at the phase end: three reads are queued and the CMD13 that reports them is out when
    // task 0 is discarded. One execute may go ahead of the CMD48, but the CMD48 goes before the execute of task 2.
    task discard_during_poll();
      int tasks [3];
      bit [31:0] mask;
      int first;
      int executes;
      int cmd48;
      int last_execute;
      realtime accepted;
      bit taken;
      string name;
      name = "discard during a poll";
      set_poll(32'h800);
      mask = 0;
      foreach (tasks[i]) begin
        tasks[i] = next_free_slot();
        submit(tasks[i], options(1'b1, 1));
        mask |= 32'h1 << tasks[i];
      end
      // The poll between the first two pairs must not find task 0 ready
      card_ready_delay_task[tasks[0]] = 600;
      ring(mask);
      foreach (tasks[i]) require_queued(tasks[i], 60us, name);

      // The next CMD13 reports all three; task 0 is discarded before its response reaches the queue
      first = card_commands.size();
      for (realtime deadline = $realtime + 40us; $realtime < deadline; ) begin
        core_cycles(1);
        if (card_commands.size() > first && card_commands[card_commands.size() - 1].index == 13) break;
      end
      expect_only(tasks[0], ERROR_DISCARDED);
      accepted = $realtime;
      discard(tasks[0], 1'b0, taken);
      if (!taken) fail($sformatf("%s: discard refused", name));
      executes_before_cmd48(first, accepted, tasks[0], 60us, executes, cmd48);
      if (cmd48 < 0) fail($sformatf("%s: no CMD48 within 60 us", name));
      else if (executes > 1) fail($sformatf("%s: %0d executes between the discard and its CMD48", name, executes));
      card_ready_delay_task[tasks[0]] = 0;
      wait_tasks(200us, name);
      last_execute = -1;
      for (int i = first; i < card_commands.size(); i++) begin
        if (card_commands[i].index == 46 && card_commands[i].argument[20:16] == tasks[2]) last_execute = i;
      end
      if (cmd48 >= 0 && last_execute < cmd48) fail($sformatf("%s: task %0d executed before the CMD48", name, tasks[2]));
      set_poll(32'h20);
    endtask

    // Message model, a command still on the line at a phase end: task C's CMD44/45 pair starts right after the
    // commit of the ready task A at the end of a long read, and C is discarded before A's execute reaches the card.
    // With the CMD45 response late enough the pair still holds the command channel when A's one block ends. Task
    // B is ready too. The interface (Discards) allows one execute between the discard and its CMD48, so B must
    // follow the CMD48. Each offset runs with the bench card's Ncr of 2 clocks and with 60 of the 64 allowed.
    task discard_behind_pair();
      bit window = 0;
      set_poll(32'h20);
      for (int attempt = 0; attempt < 48; attempt++) begin
        int offset;
        int response_clocks;
        int long_read;
        int a;
        int b;
        int c;
        int first;
        int executes;
        int cmd48;
        int state;
        int error;
        int a_execute;
        bit [31:0] word;
        realtime accepted;
        bit taken;
        string name;
        offset = attempt % 24;
        response_clocks = attempt < 24 ? 2 : 60;
        name = $sformatf("discard behind a pair, Ncr %0d, offset %0d", response_clocks, offset);
        long_read = next_free_slot();
        start_task(long_read, 1'b1, 6);
        require_state(long_read, STATE_EXECUTING, 40us, name);
        a = next_free_slot();
        start_task(a, 1'b1, 1);
        b = next_free_slot();
        start_task(b, 1'b1, 1);
        require_ready(a, 40us, name);
        require_ready(b, 40us, name);
        c = next_free_slot();
        submit(c, options(1'b1, 1));
        expect_only(c, ERROR_DISCARDED);
        while (!slots[long_read].phase_ended) core_cycles(1);
        core_cycles(offset);
        fault_command_index = 45;
        fault_command_kind = FAULT_LATE;
        fault_command_value = response_clocks;
        first = card_commands.size();
        ring(32'h1 << c);
        accepted = $realtime;
        discard(c, 1'b0, taken);
        if (!taken) fail($sformatf("%s: discard refused", name));
        slot_status(c, state, error, word);
        if (state == STATE_DONE) begin
          fault_command_index = -1;
          wait_tasks(200us, name);
          continue;
        end
        executes_before_cmd48(first, accepted, c, 60us, executes, cmd48);
        fault_command_index = -1;
        a_execute = -1;
        for (int i = first; i < card_commands.size(); i++) begin
          if (card_commands[i].index == 46 && card_commands[i].argument[20:16] == a) a_execute = i;
        end
        if (a_execute >= 0 && card_commands[a_execute].start_time > accepted) window = 1;
        if (cmd48 < 0) fail($sformatf("%s: no CMD48 within 60 us", name));
        else if (executes > 1) fail($sformatf("%s: %0d executes between the discard of task %0d and its CMD48", name, executes, c));
        wait_tasks(200us, name);
      end
      if (!window) fail("discard behind a pair: no offset discarded the task before the execute ahead of it reached the card");
    endtask

    // Two single-task discards behind a ready task: E0 is committed at the end of a long read while the CMD44/45
    // pair of task P is open on the line, so its CMD46 waits, and tasks S0 and S1 are discarded in that time. E0
    // may go ahead of both CMD48s. The CMD48 of S0 goes at the end of E0's phase, and the ready task E1 commits
    // behind it. E1 must not go ahead of the CMD48 of S1 as well.
    task two_discards();
      bit window = 0;
      for (int offset = 0; offset < 28; offset++) begin
        int long_read;
        int e0;
        int e1;
        int s0;
        int s1;
        int p;
        int first;
        int executes;
        int cmd48;
        int state;
        int error;
        int e0_execute;
        int unsigned blocks;
        bit [31:0] word;
        realtime accepted;
        bit taken;
        string name;
        name = $sformatf("two discards, offset %0d", offset);
        set_poll(32'h20);
        long_read = next_free_slot();
        start_task(long_read, 1'b1, 6);
        require_state(long_read, STATE_EXECUTING, 40us, name);
        blocks = card_read_blocks_sent;
        e0 = next_free_slot();
        start_task(e0, 1'b1, 1);
        e1 = next_free_slot();
        start_task(e1, 1'b1, 1);
        s0 = next_free_slot();
        card_ready_delay_task[s0] = 1000000;
        start_task(s0, 1'b1, 1);
        s1 = next_free_slot();
        card_ready_delay_task[s1] = 1000000;
        start_task(s1, 1'b1, 1);
        require_ready(e0, 40us, name);
        require_ready(e1, 40us, name);
        require_queued(s0, 40us, name);
        require_queued(s1, 40us, name);
        set_poll(32'h200);

        // P's pair is rung during the last block of the long read, a little later at each offset
        while (card_read_blocks_sent < blocks + 5 && !slots[long_read].phase_ended) core_cycles(1);
        #(offset * 200ns);
        p = next_free_slot();
        start_task(p, 1'b1, 1);
        first = card_commands.size();
        for (realtime deadline = $realtime + 20us; $realtime < deadline; ) begin
          slot_status(e0, state, error, word);
          if (state != STATE_READY) break;
        end
        expect_only(s0, ERROR_DISCARDED);
        expect_only(s1, ERROR_DISCARDED);
        discard(s0, 1'b0, taken);
        if (!taken) fail($sformatf("%s: discard of S0 refused", name));
        accepted = $realtime;
        discard(s1, 1'b0, taken);
        if (!taken) fail($sformatf("%s: discard of S1 refused", name));
        executes_before_cmd48(first, accepted, s1, 80us, executes, cmd48);
        e0_execute = -1;
        for (int i = first; i < card_commands.size(); i++) begin
          if (card_commands[i].index == 46 && card_commands[i].argument[20:16] == e0) e0_execute = i;
        end
        if (e0_execute >= 0 && card_commands[e0_execute].start_time > accepted) window = 1;
        if (cmd48 < 0) fail($sformatf("%s: no CMD48 for S1 within 80 us", name));
        else if (executes > 1) fail($sformatf("%s: %0d executes between the discard of task %0d and its CMD48", name, executes, s1));
        card_ready_delay_task[s0] = 0;
        card_ready_delay_task[s1] = 0;
        wait_tasks(300us, name);
      end
      set_poll(32'h20);
      if (!window) fail("two discards: no offset discarded the tasks before the first execute reached the card");
    endtask

    // Three single-task discards at the end of a long read L (slot 27), with the reads A, B and C (slots 31, 29
    // and 5) reported ready behind it. Q1, Q2 and Q3 (slots 16, 4 and 19) are queued on the card and never
    // reported ready, and software discards them in three writes shortly before L's phase ends, from 12 us to
    // 0.5 us before it. The interface (Discards) allows at most one execute between each acceptance and its CMD48.
    task three_discards();
      localparam int STEPS = 24;
      localparam int STEP_CLOCKS = 25;
      localparam int BLOCK_CLOCKS = 277;
      localparam realtime CMD48_LIMIT = 60us;
      int long_read;
      int ready [3];
      int held [3];
      long_read = 27;
      ready = '{31, 29, 5};
      held = '{16, 4, 19};
      set_poll(32'h40);
      for (int step = 0; step < STEPS; step++) begin
        int lead_clocks;
        int case_first;
        int phases_first;
        int first;
        int unsigned blocks;
        longint phase_end_clock;
        realtime phase_end;
        realtime accepted [3];
        int executes [3];
        int cmd48 [3];
        bit [31:0] status;
        string order;
        string name;
        lead_clocks = (STEPS - step) * STEP_CLOCKS;
        name = $sformatf("three discards, %0.1f us before the phase end", lead_clocks * card_period / 1000.0);
        case_first = card_commands.size();
        phases_first = card_phases.size();
        last_error[long_read] = -1;
        foreach (ready[i]) last_error[ready[i]] = -1;
        foreach (held[i]) last_error[held[i]] = -1;

        // Q1 to Q3 first, so that the pairs of A, B and C fit into L's phase
        foreach (held[i]) begin
          card_ready_delay_task[held[i]] = 1000000;
          start_task(held[i], 1'b1, 1);
        end
        foreach (held[i]) require_queued(held[i], 60us, name);
        start_task(long_read, 1'b1, 8);
        require_state(long_read, STATE_EXECUTING, 40us, name);
        blocks = card_read_blocks_sent;
        foreach (ready[i]) start_task(ready[i], 1'b1, 1);
        foreach (ready[i]) require_ready(ready[i], 40us, name);

        // Count back from the start of L's sixth block, which ends the phase three blocks later. A read block of
        // the card model and the gap after it take BLOCK_CLOCKS.
        if (card_read_blocks_sent >= blocks + 5) fail($sformatf("%s: A, B and C were reported ready after L's fifth block", name));
        while (card_read_blocks_sent < blocks + 5) core_cycles(1);
        phase_end_clock = card_clock_count + 3 * BLOCK_CLOCKS - 1;
        while (card_clock_count < phase_end_clock - lead_clocks) core_cycles(1);

        // Each discard is accepted at the acknowledge of its DISCARD write, from which the write takes effect
        foreach (held[i]) expect_only(held[i], ERROR_DISCARDED);
        first = card_commands.size();
        foreach (held[i]) begin
          write_register(REG_DISCARD_STATUS, 32'hF);
          write_register(REG_DISCARD, held[i]);
          accepted[i] = register_ack_time;
          read_register(REG_DISCARD_STATUS, status);
          if (!status[DISCARD_ACCEPTED] || status[DISCARD_REFUSED]) begin
            fail($sformatf("%s: discard of task %0d not accepted, DISCARD_STATUS 0x%01h", name, held[i], status[3:0]));
          end
        end

        // A CMD48 that went out before the one waited on is found at the first look, hence the 1 ns floor
        foreach (held[i]) begin
          realtime remaining;
          remaining = accepted[i] + CMD48_LIMIT - $realtime;
          executes_before_cmd48(first, accepted[i], held[i], remaining > 1ns ? remaining : 1ns, executes[i], cmd48[i]);
          if (cmd48[i] < 0 || card_commands[cmd48[i]].start_time - accepted[i] > CMD48_LIMIT) begin
            fail($sformatf("%s: no CMD48 for task %0d within %0.0f us of its discard", name, held[i], CMD48_LIMIT / 1us));
          end else if (executes[i] > 1) begin
            fail($sformatf("%s: %0d executes between the discard of task %0d and its CMD48", name, executes[i], held[i]));
          end
        end

        // The case: every discard accepted while L's phase ran and before any execute of A, B or C
        phase_end = -1.0;
        for (int i = phases_first; i < card_phases.size(); i++) if (card_phases[i].task_id == long_read) phase_end = card_phases[i].end_time;
        if (phase_end < 0) fail($sformatf("%s: L's phase had not ended at the last CMD48 check", name));
        else if (phase_end < accepted[2]) fail($sformatf("%s: the discards were not all accepted before L's phase ended", name));
        foreach (ready[i]) begin
          int execute;
          execute = find_command(case_first, 46, ready[i]);
          if (execute >= 0 && card_commands[execute].start_time < accepted[2]) begin
            fail($sformatf("%s: task %0d executed before the discards were accepted", name, ready[i]));
          end
        end

        order = "";
        for (int i = first; i < card_commands.size(); i++) begin
          if (card_commands[i].index inside {46, 47, 48}) order = {order, $sformatf(" CMD%0d %0d", card_commands[i].index, card_commands[i].argument[20:16])};
        end
        note($sformatf("%s: discards accepted %0.2f us before it, executes before the CMD48 of task 16: %0d, 4: %0d, 19: %0d, commands%s",
                       name, (phase_end - accepted[0]) / 1us, executes[0], executes[1], executes[2], order));

        foreach (held[i]) card_ready_delay_task[held[i]] = 0;
        wait_tasks(300us, name);
        expect_ending(long_read, ERROR_NONE, name);
        foreach (ready[i]) expect_ending(ready[i], ERROR_NONE, name);
        foreach (held[i]) expect_ending(held[i], ERROR_DISCARDED, name);
      end
    endtask

    task expect_ending(input int slot, input int error, input string what);
      if (last_error[slot] < 0) fail($sformatf("%s: task %0d did not complete", what, slot));
      else if (last_error[slot] != error) fail($sformatf("%s: task %0d ended with error %0d, expected %0d", what, slot, last_error[slot], error));
    endtask

    // Run control

    task finish_checks();
      bit [31:0] value;
      bit [31:0] enabled;
      core_cycles(50);
      if (live_count() > 0) report_hang("end of run");
      read_register(REG_IRQ_STATUS, value);
      read_register(REG_IRQ_ENABLE, enabled);
      core_cycles(2);
      if (vif.irq != ((value & enabled) != 0)) fail($sformatf("irq %0d with IRQ_STATUS 0x%01h and IRQ_ENABLE 0x%01h", vif.irq, value, enabled));
    endtask

    task run(input string name);
      note($sformatf("test %s, %0d contexts", name, CONTEXTS));
      power_up();
      case (name)
        "workload": test_workload();
        "discard_states": test_discard_states();
        "discard_offsets": test_discard_offsets();
        "order": test_order();
        "staged_discard": begin
          test_staged_discard();
          staging_limit();
          long_entries();
        end
        "reset_core": test_reset_core();
        "reset_card": test_reset_card();
        "reset_both": test_reset_both();
        "errors": test_errors();
        "data_error_states": data_error_states();
        "axi_ready": test_axi_ready();
        "init_clock_stop": test_init_clock_stop();
        "discard_load": begin
          test_discard_load();
          discard_during_poll();
        end
        "discard_behind_pair": discard_behind_pair();
        "two_discards": two_discards();
        "three_discards": three_discards();
        default: fail($sformatf("unknown test %s", name));
      endcase
      finish_checks();
    endtask

  endclass

endpackage
