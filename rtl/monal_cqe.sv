// Monal-CQE top level: eMMC 5.1 command-queue host engine.
// Two clock domains meet in cqe_cdc and in the eight data banks.

module monal_cqe
  import cqe_pkg::*;
(
  input  logic        core_clk,
  input  logic        card_clk,
  input  logic        core_rst_n,
  input  logic        card_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        irq,

  output logic [3:0]  axi_awid,
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [31:0] axi_wdata,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [3:0]  axi_bid,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [3:0]  axi_arid,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [3:0]  axi_rid,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready,

  output logic        phy_cmd_o,
  output logic        phy_cmd_oe,
  input  logic        phy_cmd_i,
  output logic [15:0] phy_dat_o,
  output logic        phy_dat_oe,
  input  logic [15:0] phy_dat_i,
  output logic        phy_clk_en,
  output logic        phy_rst_n,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic core_reset_n;
  logic card_reset_n;

  cqe_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_reset_n)
  );

  cqe_reset_sync u_card_reset_sync (
    .clk       (card_clk),
    .rst_n     (card_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(card_reset_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Register file to queue
  logic [NUM_SLOTS-1:0] doorbell_set;
  logic [NUM_SLOTS-1:0] completion_clear;
  logic                 discard_request;
  logic [4:0]           discard_slot;
  logic                 discard_whole;
  logic                 queue_enable;
  logic                 recovery_clear;
  logic [15:0]          poll_interval;
  logic [15:0]          card_address;
  logic                 direct_start;
  logic [5:0]           direct_index;
  logic [2:0]           direct_response;
  logic [31:0]          direct_argument;
  logic [4:0]           status_slot;

  // Queue to register file
  logic [NUM_SLOTS-1:0] slot_busy;
  logic [NUM_SLOTS-1:0] completion;
  logic [NUM_SLOTS-1:0] task_error;
  logic [15:0]          slot_status;
  logic                 discard_accepted;
  logic                 discard_refused;
  logic                 discard_done;
  logic                 discard_failed;
  logic                 discard_busy;
  logic                 recovery;
  logic                 recovery_entered;
  logic                 direct_busy;
  logic                 direct_done;
  logic [5:0]           direct_status;
  logic [119:0]         direct_data;
  logic                 cmd_busy;
  logic                 dat_busy;

  // Descriptor RAM reads for the queue
  logic                 desc_read_req;
  logic [5:0]           desc_read_addr;
  logic                 desc_read_grant;
  logic                 desc_read_valid;
  logic [63:0]          desc_read_data;

  // Progress RAM writes from the DMA
  logic                 progress_write_req;
  logic [5:0]           progress_write_addr;
  logic [63:0]          progress_write_data;
  logic                 progress_write_grant;

  // Card-side settings
  logic                 ident_mode;
  logic                 phy_reset;
  logic [23:0]          read_timeout;
  logic [23:0]          busy_timeout;

  // Queue to crossing: command channel
  logic                 cmd_valid;
  logic                 cmd_ready;
  logic [5:0]           cmd_index;
  logic [31:0]          cmd_argument;
  logic [2:0]           cmd_response;
  logic                 rsp_valid;
  logic [31:0]          rsp_argument;
  logic [119:0]         rsp_data;
  logic [4:0]           rsp_status;

  // Queue to crossing: execute channel and data phase end
  logic                 exe_valid;
  logic                 exe_ready;
  logic                 execute_hold;
  logic [4:0]           exe_slot;
  logic                 exe_read;
  logic [CONTEXT_BITS-1:0] exe_context;
  logic [15:0]          exe_blocks;
  logic                 phase_end;
  logic [3:0]           phase_error;
  logic                 card_in_reset;

  // Queue to DMA
  logic [NUM_CONTEXTS-1:0] context_start;
  logic [4:0]           context_slot;
  logic                 context_read;
  logic [15:0]          context_blocks;
  logic [NUM_CONTEXTS-1:0] context_abort;
  logic [NUM_CONTEXTS-1:0] context_busy;
  logic [NUM_CONTEXTS-1:0] context_done;
  logic [3:0]           context_error [NUM_CONTEXTS];
  logic                 list_open;
  logic [4:0]           list_slot;
  logic [31:0]          list_address;

  // DMA to crossing: block counts per context
  logic [NUM_CONTEXTS-1:0] core_block_done;
  logic [COUNT_BITS-1:0]   core_count [NUM_CONTEXTS];
  logic [COUNT_BITS-1:0]   card_count_in_core [NUM_CONTEXTS];
  logic [RING_BITS-1:0]    core_position [NUM_CONTEXTS];
  logic [NUM_CONTEXTS-1:0] flush_request;
  logic [NUM_CONTEXTS-1:0] flush_done;

  // Card side: crossing to command and data engines
  logic                 card_cmd_valid;
  logic                 card_cmd_accept;
  logic [5:0]           card_cmd_index;
  logic [31:0]          card_cmd_argument;
  logic [2:0]           card_cmd_response;
  logic                 card_rsp_valid;
  logic [31:0]          card_rsp_argument;
  logic [119:0]         card_rsp_data;
  logic [4:0]           card_rsp_status;
  logic                 card_exe_valid;
  logic                 card_execute_hold;
  logic                 card_exe_accept;
  logic [4:0]           card_exe_slot;
  logic                 card_exe_read;
  logic [CONTEXT_BITS-1:0] card_exe_context;
  logic [15:0]          card_exe_blocks;
  logic                 card_phase_end;
  logic [3:0]           card_phase_error;
  logic                 card_core_in_reset;
  logic                 card_ident_mode;
  logic                 card_phy_reset;
  logic [23:0]          card_read_timeout;
  logic [23:0]          card_busy_timeout;
  logic [NUM_CONTEXTS-1:0] card_block_done;
  logic [COUNT_BITS-1:0]   card_count [NUM_CONTEXTS];
  logic [COUNT_BITS-1:0]   core_count_in_card [NUM_CONTEXTS];
  logic [RING_BITS-1:0]    card_position [NUM_CONTEXTS];
  logic                 card_cmd_busy;
  logic                 card_dat_busy;

  // Command engine to data engine
  logic                 phase_start;
  logic                 phase_read;
  logic [CONTEXT_BITS-1:0] phase_context;
  logic [15:0]          phase_blocks;
  logic                 phase_command_error;
  logic                 phase_command_done;
  logic                 dat_idle;
  logic                 dat0_level;
  logic                 clock_tick;
  logic                 sample_tick;

  // Bank ports
  logic [7:0]           bank_a_enable;
  logic                 bank_a_write;
  logic [7:0]           bank_a_addr;
  logic [31:0]          bank_a_wdata;
  logic [31:0]          bank_a_rdata [8];
  logic [7:0]           bank_b_enable;
  logic                 bank_b_write;
  logic [7:0]           bank_b_addr;
  logic [31:0]          bank_b_wdata;
  logic [31:0]          bank_b_rdata [8];

  // Descriptor and progress RAM ports
  logic                 desc_enable;
  logic                 desc_write;
  logic [5:0]           desc_addr;
  logic [63:0]          desc_wdata;
  logic [63:0]          desc_wmask;
  logic [63:0]          desc_rdata;
  logic                 progress_enable;
  logic                 progress_write;
  logic [5:0]           progress_addr;
  logic [63:0]          progress_wdata;
  logic [63:0]          progress_wmask;
  logic [63:0]          progress_rdata;

  // Scatter-gather RAM ports
  logic [1:0]           list_ram_enable;
  logic                 list_ram_write;
  logic [7:0]           list_ram_addr;
  logic [63:0]          list_ram_wdata;
  logic [63:0]          list_ram_rdata [2];

  cqe_regs u_regs (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .irq                 (irq),
    .doorbell_set        (doorbell_set),
    .completion_clear    (completion_clear),
    .discard_request     (discard_request),
    .discard_slot        (discard_slot),
    .discard_whole       (discard_whole),
    .queue_enable        (queue_enable),
    .recovery_clear      (recovery_clear),
    .poll_interval       (poll_interval),
    .card_address        (card_address),
    .direct_start        (direct_start),
    .direct_index        (direct_index),
    .direct_response     (direct_response),
    .direct_argument     (direct_argument),
    .status_slot         (status_slot),
    .slot_busy           (slot_busy),
    .completion          (completion),
    .task_error          (task_error),
    .slot_status         (slot_status),
    .discard_accepted    (discard_accepted),
    .discard_refused     (discard_refused),
    .discard_done        (discard_done),
    .discard_failed      (discard_failed),
    .discard_busy        (discard_busy),
    .recovery            (recovery),
    .recovery_entered    (recovery_entered),
    .direct_busy         (direct_busy),
    .direct_done         (direct_done),
    .direct_status       (direct_status),
    .direct_data         (direct_data),
    .card_in_reset       (card_in_reset),
    .cmd_busy            (cmd_busy),
    .dat_busy            (dat_busy),
    .ident_mode          (ident_mode),
    .phy_reset           (phy_reset),
    .read_timeout        (read_timeout),
    .busy_timeout        (busy_timeout),
    .desc_read_req       (desc_read_req),
    .desc_read_addr      (desc_read_addr),
    .desc_read_grant     (desc_read_grant),
    .desc_read_valid     (desc_read_valid),
    .desc_read_data      (desc_read_data),
    .progress_write_req  (progress_write_req),
    .progress_write_addr (progress_write_addr),
    .progress_write_data (progress_write_data),
    .progress_write_grant(progress_write_grant),
    .desc_enable         (desc_enable),
    .desc_write          (desc_write),
    .desc_addr           (desc_addr),
    .desc_wdata          (desc_wdata),
    .desc_wmask          (desc_wmask),
    .desc_rdata          (desc_rdata),
    .progress_enable     (progress_enable),
    .progress_write      (progress_write),
    .progress_addr       (progress_addr),
    .progress_wdata      (progress_wdata),
    .progress_wmask      (progress_wmask),
    .progress_rdata      (progress_rdata)
  );

  cqe_queue u_queue (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .doorbell_set      (doorbell_set),
    .completion_clear  (completion_clear),
    .discard_request   (discard_request),
    .discard_slot      (discard_slot),
    .discard_whole     (discard_whole),
    .queue_enable      (queue_enable),
    .recovery_clear    (recovery_clear),
    .poll_interval     (poll_interval),
    .card_address      (card_address),
    .direct_start      (direct_start),
    .direct_index      (direct_index),
    .direct_response   (direct_response),
    .direct_argument   (direct_argument),
    .status_slot       (status_slot),
    .slot_busy         (slot_busy),
    .completion        (completion),
    .task_error        (task_error),
    .slot_status       (slot_status),
    .discard_accepted  (discard_accepted),
    .discard_refused   (discard_refused),
    .discard_done      (discard_done),
    .discard_failed    (discard_failed),
    .discard_busy      (discard_busy),
    .recovery          (recovery),
    .recovery_entered  (recovery_entered),
    .direct_busy       (direct_busy),
    .direct_done       (direct_done),
    .direct_status     (direct_status),
    .direct_data       (direct_data),
    .cmd_busy          (cmd_busy),
    .dat_busy          (dat_busy),
    .desc_read_req     (desc_read_req),
    .desc_read_addr    (desc_read_addr),
    .desc_read_grant   (desc_read_grant),
    .desc_read_valid   (desc_read_valid),
    .desc_read_data    (desc_read_data),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_index         (cmd_index),
    .cmd_argument      (cmd_argument),
    .cmd_response      (cmd_response),
    .rsp_valid         (rsp_valid),
    .rsp_argument      (rsp_argument),
    .rsp_data          (rsp_data),
    .rsp_status        (rsp_status),
    .exe_valid         (exe_valid),
    .exe_ready         (exe_ready),
    .execute_hold      (execute_hold),
    .exe_slot          (exe_slot),
    .exe_read          (exe_read),
    .exe_context       (exe_context),
    .exe_blocks        (exe_blocks),
    .phase_end         (phase_end),
    .phase_error       (phase_error),
    .card_in_reset     (card_in_reset),
    .context_start     (context_start),
    .context_slot      (context_slot),
    .context_read      (context_read),
    .context_blocks    (context_blocks),
    .context_abort     (context_abort),
    .context_busy      (context_busy),
    .context_done      (context_done),
    .context_error     (context_error),
    .list_open         (list_open),
    .list_slot         (list_slot),
    .list_address      (list_address)
  );

  cqe_cdc u_cdc (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .card_clk            (card_clk),
    .card_rst_n          (card_reset_n),
    .scan_en             (scan_en),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_index           (cmd_index),
    .cmd_argument        (cmd_argument),
    .cmd_response        (cmd_response),
    .rsp_valid           (rsp_valid),
    .rsp_argument        (rsp_argument),
    .rsp_data            (rsp_data),
    .rsp_status          (rsp_status),
    .exe_valid           (exe_valid),
    .exe_ready           (exe_ready),
    .execute_hold        (execute_hold),
    .exe_slot            (exe_slot),
    .exe_read            (exe_read),
    .exe_context         (exe_context),
    .exe_blocks          (exe_blocks),
    .phase_end           (phase_end),
    .phase_error         (phase_error),
    .card_in_reset       (card_in_reset),
    .cmd_busy            (cmd_busy),
    .dat_busy            (dat_busy),
    .ident_mode          (ident_mode),
    .phy_reset           (phy_reset),
    .read_timeout        (read_timeout),
    .busy_timeout        (busy_timeout),
    .core_block_done     (core_block_done),
    .core_count          (core_count),
    .card_count_in_core  (card_count_in_core),
    .core_position       (core_position),
    .flush_request       (flush_request),
    .flush_done          (flush_done),
    .card_cmd_valid      (card_cmd_valid),
    .card_cmd_accept     (card_cmd_accept),
    .card_cmd_index      (card_cmd_index),
    .card_cmd_argument   (card_cmd_argument),
    .card_cmd_response   (card_cmd_response),
    .card_rsp_valid      (card_rsp_valid),
    .card_rsp_argument   (card_rsp_argument),
    .card_rsp_data       (card_rsp_data),
    .card_rsp_status     (card_rsp_status),
    .card_exe_valid      (card_exe_valid),
    .card_execute_hold   (card_execute_hold),
    .card_exe_accept     (card_exe_accept),
    .card_exe_slot       (card_exe_slot),
    .card_exe_read       (card_exe_read),
    .card_exe_context    (card_exe_context),
    .card_exe_blocks     (card_exe_blocks),
    .card_phase_end      (card_phase_end),
    .card_phase_error    (card_phase_error),
    .card_core_in_reset  (card_core_in_reset),
    .card_ident_mode     (card_ident_mode),
    .card_phy_reset      (card_phy_reset),
    .card_read_timeout   (card_read_timeout),
    .card_busy_timeout   (card_busy_timeout),
    .card_block_done     (card_block_done),
    .card_count          (card_count),
    .core_count_in_card  (core_count_in_card),
    .card_position       (card_position),
    .card_cmd_busy       (card_cmd_busy),
    .card_dat_busy       (card_dat_busy)
  );

  cqe_cmd u_cmd (
    .clk                 (card_clk),
    .rst_n               (card_reset_n),
    .scan_en             (scan_en),
    .core_in_reset       (card_core_in_reset),
    .cmd_valid           (card_cmd_valid),
    .cmd_accept          (card_cmd_accept),
    .cmd_index           (card_cmd_index),
    .cmd_argument        (card_cmd_argument),
    .cmd_response        (card_cmd_response),
    .rsp_valid           (card_rsp_valid),
    .rsp_argument        (card_rsp_argument),
    .rsp_data            (card_rsp_data),
    .rsp_status          (card_rsp_status),
    .exe_valid           (card_exe_valid),
    .exe_hold            (card_execute_hold),
    .exe_accept          (card_exe_accept),
    .exe_slot            (card_exe_slot),
    .exe_read            (card_exe_read),
    .exe_context         (card_exe_context),
    .exe_blocks          (card_exe_blocks),
    .busy_timeout        (card_busy_timeout),
    .phase_start         (phase_start),
    .phase_read          (phase_read),
    .phase_context       (phase_context),
    .phase_blocks        (phase_blocks),
    .phase_command_done  (phase_command_done),
    .phase_command_error (phase_command_error),
    .dat_idle            (dat_idle),
    .dat0_level          (dat0_level),
    .clock_tick          (clock_tick),
    .sample_tick         (sample_tick),
    .cmd_busy            (card_cmd_busy),
    .phy_cmd_o           (phy_cmd_o),
    .phy_cmd_oe          (phy_cmd_oe),
    .phy_cmd_i           (phy_cmd_i)
  );

  cqe_dat u_dat (
    .clk                 (card_clk),
    .rst_n               (card_reset_n),
    .scan_en             (scan_en),
    .core_in_reset       (card_core_in_reset),
    .ident_mode          (card_ident_mode),
    .phy_reset           (card_phy_reset),
    .read_timeout        (card_read_timeout),
    .busy_timeout        (card_busy_timeout),
    .phase_start         (phase_start),
    .phase_read          (phase_read),
    .phase_context       (phase_context),
    .phase_blocks        (phase_blocks),
    .phase_command_done  (phase_command_done),
    .phase_command_error (phase_command_error),
    .phase_end           (card_phase_end),
    .phase_error         (card_phase_error),
    .dat_idle            (dat_idle),
    .dat_busy            (card_dat_busy),
    .dat0_level          (dat0_level),
    .clock_tick          (clock_tick),
    .sample_tick         (sample_tick),
    .block_done          (card_block_done),
    .card_count          (card_count),
    .core_count          (core_count_in_card),
    .card_position       (card_position),
    .bank_enable         (bank_b_enable),
    .bank_write          (bank_b_write),
    .bank_addr           (bank_b_addr),
    .bank_wdata          (bank_b_wdata),
    .bank_rdata          (bank_b_rdata),
    .phy_dat_o           (phy_dat_o),
    .phy_dat_oe          (phy_dat_oe),
    .phy_dat_i           (phy_dat_i),
    .phy_clk_en          (phy_clk_en),
    .phy_rst_n           (phy_rst_n)
  );

  // DMA: descriptor fetch, contexts, AXI master and bank port A
  cqe_dma u_dma (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .card_in_reset       (card_in_reset),
    .context_start       (context_start),
    .context_slot        (context_slot),
    .context_read        (context_read),
    .context_blocks      (context_blocks),
    .context_abort       (context_abort),
    .context_busy        (context_busy),
    .context_done        (context_done),
    .context_error       (context_error),
    .list_open           (list_open),
    .list_slot           (list_slot),
    .list_address        (list_address),
    .core_block_done     (core_block_done),
    .core_count          (core_count),
    .card_count          (card_count_in_core),
    .core_position       (core_position),
    .flush_request       (flush_request),
    .flush_done          (flush_done),
    .progress_write_req  (progress_write_req),
    .progress_write_addr (progress_write_addr),
    .progress_write_data (progress_write_data),
    .progress_write_grant(progress_write_grant),
    .list_ram_enable     (list_ram_enable),
    .list_ram_write      (list_ram_write),
    .list_ram_addr       (list_ram_addr),
    .list_ram_wdata      (list_ram_wdata),
    .list_ram_rdata      (list_ram_rdata),
    .bank_enable         (bank_a_enable),
    .bank_write          (bank_a_write),
    .bank_addr           (bank_a_addr),
    .bank_wdata          (bank_a_wdata),
    .bank_rdata          (bank_a_rdata),
    .axi_awid            (axi_awid),
    .axi_awaddr          (axi_awaddr),
    .axi_awlen           (axi_awlen),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_wdata           (axi_wdata),
    .axi_wlast           (axi_wlast),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_bid             (axi_bid),
    .axi_bresp           (axi_bresp),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_arid            (axi_arid),
    .axi_araddr          (axi_araddr),
    .axi_arlen           (axi_arlen),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_rid             (axi_rid),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready)
  );

  // Memories
  cqe_sram_1p #(.WORDS(64), .BITS(64)) u_desc_ram (
    .clk   (core_clk),
    .enable(desc_enable),
    .write (desc_write),
    .addr  (desc_addr),
    .wdata (desc_wdata),
    .wmask (desc_wmask),
    .rdata (desc_rdata)
  );

  cqe_sram_1p #(.WORDS(64), .BITS(64)) u_progress_ram (
    .clk   (core_clk),
    .enable(progress_enable),
    .write (progress_write),
    .addr  (progress_addr),
    .wdata (progress_wdata),
    .wmask (progress_wmask),
    .rdata (progress_rdata)
  );

  cqe_sram_1p #(.WORDS(256), .BITS(64)) u_sg_ram0 (
    .clk   (core_clk),
    .enable(list_ram_enable[0]),
    .write (list_ram_write),
    .addr  (list_ram_addr),
    .wdata (list_ram_wdata),
    .wmask ({64{1'b1}}),
    .rdata (list_ram_rdata[0])
  );

  cqe_sram_1p #(.WORDS(256), .BITS(64)) u_sg_ram1 (
    .clk   (core_clk),
    .enable(list_ram_enable[1]),
    .write (list_ram_write),
    .addr  (list_ram_addr),
    .wdata (list_ram_wdata),
    .wmask ({64{1'b1}}),
    .rdata (list_ram_rdata[1])
  );

  cqe_sram_2p u_bank0 (
    .a_clk(core_clk), .a_enable(bank_a_enable[0]), .a_write(bank_a_write), .a_addr(bank_a_addr), .a_wdata(bank_a_wdata), .a_rdata(bank_a_rdata[0]),
    .b_clk(card_clk), .b_enable(bank_b_enable[0]), .b_write(bank_b_write), .b_addr(bank_b_addr), .b_wdata(bank_b_wdata), .b_rdata(bank_b_rdata[0])
  );

  cqe_sram_2p u_bank1 (
    .a_clk(core_clk), .a_enable(bank_a_enable[1]), .a_write(bank_a_write), .a_addr(bank_a_addr), .a_wdata(bank_a_wdata), .a_rdata(bank_a_rdata[1]),
    .b_clk(card_clk), .b_enable(bank_b_enable[1]), .b_write(bank_b_write), .b_addr(bank_b_addr), .b_wdata(bank_b_wdata), .b_rdata(bank_b_rdata[1])
  );

  cqe_sram_2p u_bank2 (
    .a_clk(core_clk), .a_enable(bank_a_enable[2]), .a_write(bank_a_write), .a_addr(bank_a_addr), .a_wdata(bank_a_wdata), .a_rdata(bank_a_rdata[2]),
    .b_clk(card_clk), .b_enable(bank_b_enable[2]), .b_write(bank_b_write), .b_addr(bank_b_addr), .b_wdata(bank_b_wdata), .b_rdata(bank_b_rdata[2])
  );

  cqe_sram_2p u_bank3 (
    .a_clk(core_clk), .a_enable(bank_a_enable[3]), .a_write(bank_a_write), .a_addr(bank_a_addr), .a_wdata(bank_a_wdata), .a_rdata(bank_a_rdata[3]),
    .b_clk(card_clk), .b_enable(bank_b_enable[3]), .b_write(bank_b_write), .b_addr(bank_b_addr), .b_wdata(bank_b_wdata), .b_rdata(bank_b_rdata[3])
  );

  cqe_sram_2p u_bank4 (
    .a_clk(core_clk), .a_enable(bank_a_enable[4]), .a_write(bank_a_write), .a_addr(bank_a_addr), .a_wdata(bank_a_wdata), .a_rdata(bank_a_rdata[4]),
    .b_clk(card_clk), .b_enable(bank_b_enable[4]), .b_write(bank_b_write), .b_addr(bank_b_addr), .b_wdata(bank_b_wdata), .b_rdata(bank_b_rdata[4])
  );

  cqe_sram_2p u_bank5 (
    .a_clk(core_clk), .a_enable(bank_a_enable[5]), .a_write(bank_a_write), .a_addr(bank_a_addr), .a_wdata(bank_a_wdata), .a_rdata(bank_a_rdata[5]),
    .b_clk(card_clk), .b_enable(bank_b_enable[5]), .b_write(bank_b_write), .b_addr(bank_b_addr), .b_wdata(bank_b_wdata), .b_rdata(bank_b_rdata[5])
  );

  cqe_sram_2p u_bank6 (
    .a_clk(core_clk), .a_enable(bank_a_enable[6]), .a_write(bank_a_write), .a_addr(bank_a_addr), .a_wdata(bank_a_wdata), .a_rdata(bank_a_rdata[6]),
    .b_clk(card_clk), .b_enable(bank_b_enable[6]), .b_write(bank_b_write), .b_addr(bank_b_addr), .b_wdata(bank_b_wdata), .b_rdata(bank_b_rdata[6])
  );

  cqe_sram_2p u_bank7 (
    .a_clk(core_clk), .a_enable(bank_a_enable[7]), .a_write(bank_a_write), .a_addr(bank_a_addr), .a_wdata(bank_a_wdata), .a_rdata(bank_a_rdata[7]),
    .b_clk(card_clk), .b_enable(bank_b_enable[7]), .b_write(bank_b_write), .b_addr(bank_b_addr), .b_wdata(bank_b_wdata), .b_rdata(bank_b_rdata[7])
  );

endmodule
