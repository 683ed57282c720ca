// RE intake and detection window

module wus_intake (
  input  logic                   clk_core,
  input  logic                   core_rst_n,
  input  logic                   axi_rst_n,
  input  logic                   scan_en,

  // RE stream
  input  logic                   re_valid,
  output logic                   re_ready,
  input  logic [31:0]            re_data,
  input  logic                   re_symbol_last,
  input  logic                   re_subframe_last,

  // commands from the AXI domain
  input  logic                   write_toggle,
  input  logic [9:0]             write_address,
  input  logic [1:0]             write_data,
  input  logic                   write_strobe,
  input  logic                   cfg_mode,
  output logic                   start_command,
  output logic                   stop_request,
  output logic                   window_open,
  input  logic                   window_close,

  // symbol hand-over
  output logic [1:0][23:0][31:0] bank_data,
  output logic                   sym_valid,
  output logic                   sym_bank,
  output logic                   sym_first_of_window,
  output logic                   sym_first_of_subframe,
  output logic                   sym_last_of_subframe,
  output logic [4:0]             sym_count,
  output logic [3:0]             sym_index,
  input  logic                   sym_take,
  input  logic                   sym_release,
  input  logic                   sym_release_bank,
  input  logic                   near_done,

  // RE power feed
  output logic                   feed_valid,
  output logic [31:0]            feed_data,
  output logic                   feed_first,
  output logic                   feed_last,
  output logic                   feed_error,
  output logic [4:0]             feed_count,
  input  logic                   noise_push,
  input  logic [4:0]             noise_count,
  input  logic [31:0]            noise_value,
  input  logic                   noise_error,

  // subframe records
  output logic                   record_valid,
  output logic [4:0]             record_count,
  output logic [31:0]            record_noise,
  output logic                   record_error,
  input  logic                   record_take,

  // status
  output logic                   status_busy,
  output logic                   status_aligned,
  output logic                   event_stream_error
);

  localparam logic [9:0] CTRL = 10'h002;
  localparam logic [3:0] LAST_SYMBOL = 4'd10;

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    PENDING = 2'd1,
    OPEN    = 2'd2,
    CLOSING = 2'd3
  } window_state_t;

  window_state_t window_state;
  window_state_t window_state_next;

  logic        ready;
  logic        accept;
  logic        input_valid;
  logic [31:0] input_data;
  logic        input_symbol_last;
  logic        input_subframe_last;

  logic        command_seen;
  logic        command_new;
  logic        command_control;
  logic        stop_command;
  logic        armed;
  logic        window_mode;
  logic        framing_mode;
  logic        mode_target;
  logic        aligned;
  logic        aligned_next;
  logic [4:0]  re_index;
  logic [4:0]  re_index_next;
  logic [3:0]  symbol_index;
  logic [3:0]  symbol_index_next;
  logic [4:0]  count;
  logic        error_seen;

  logic        expect_symbol_last;
  logic        expect_subframe_last;
  logic        framing_error;
  logic        framing_good;
  logic        aligning;
  logic        window_active;
  logic        opening;
  logic        writing;
  logic        error_in_window;
  logic        completing;

  logic [1:0]  bank_full;
  logic [1:0]  bank_full_next;
  logic [1:0]  bank_taken;
  logic [1:0]  bank_taken_next;
  logic [1:0]  bank_free_next;
  logic        write_bank;
  logic        write_bank_next;
  logic        read_bank;
  logic        read_bank_next;
  logic        taking;
  logic [1:0]      bank_first_of_window;
  logic [1:0][3:0] bank_symbol;
  logic [1:0][4:0] bank_count;

  logic        wait_idle;
  logic        wait_accept;

  logic [1:0]       fifo_valid;
  logic [1:0][4:0]  fifo_count;
  logic [1:0][31:0] fifo_noise;
  logic [1:0]       fifo_error;
  logic             push;
  logic             pop;

  // Capture the RE. The ready flip-flop already accounts for this
  // handshake, so no second beat can arrive behind it.
  assign re_ready = ready && core_rst_n;
  assign accept   = re_valid && re_ready;

  always_ff @(posedge clk_core) begin
    if (ready) begin
      input_data          <= re_data;
      input_symbol_last   <= re_symbol_last;
      input_subframe_last <= re_subframe_last;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // Receive START and STOP. The receiver follows the toggle in either
  // reset and fires nothing, so a reset of one domain never makes a command.
  always_ff @(posedge clk_core) begin
    command_seen <= write_toggle;
  end

  assign command_new     = write_toggle != command_seen && core_rst_n && axi_rst_n;
  assign command_control = command_new && write_address == CTRL && write_strobe;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      start_command <= 1'b0;
      stop_command  <= 1'b0;
    end else begin
      start_command <= command_control && write_data == 2'b01 && window_state == IDLE;
      stop_command  <= command_control && write_data[1];
    end
  end

  // Frame with the live mode while idle and with the window's copy inside it
  assign mode_target = window_state == IDLE ? cfg_mode : window_mode;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      framing_mode <= 1'b1;
      window_mode  <= 1'b1;
    end else begin
      framing_mode <= mode_target;
      if (start_command) begin
        window_mode <= cfg_mode;
      end
    end
  end

  // Check the markers against the position
  assign expect_symbol_last   = re_index == (framing_mode ? 5'd23 : 5'd11);
  assign expect_subframe_last = expect_symbol_last && symbol_index == LAST_SYMBOL;
  assign framing_error        = input_valid && aligned
                             && (input_symbol_last != expect_symbol_last
                              || input_subframe_last != expect_subframe_last);
  assign framing_good         = input_valid && aligned && !framing_error;
  assign aligning             = input_valid && !aligned && input_subframe_last;

  // Open at a subframe boundary; a close from the detector wins over the RE
  assign window_active   = window_state == OPEN && !window_close;
  assign opening         = framing_good && window_state == PENDING && armed && !stop_command
                        && re_index == 5'd0 && symbol_index == 4'd0;
  assign writing         = framing_good && (window_active || opening);
  assign error_in_window = framing_error && window_active;
  assign completing      = writing && expect_symbol_last;

  // Advance the position
  always_comb begin
    aligned_next      = aligned;
    re_index_next     = re_index;
    symbol_index_next = symbol_index;
    if (aligning) begin
      aligned_next      = 1'b1;
      re_index_next     = 5'd0;
      symbol_index_next = 4'd0;
    end else if (framing_error) begin
      aligned_next = 1'b0;
    end else if (framing_good) begin
      re_index_next = re_index + 5'd1;
      if (expect_symbol_last) begin
        re_index_next     = 5'd0;
        symbol_index_next = symbol_index == LAST_SYMBOL ? 4'd0 : symbol_index + 4'd1;
      end
    end
    if (mode_target != framing_mode) begin
      aligned_next = 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      aligned      <= 1'b0;
      re_index     <= 5'd0;
      symbol_index <= 4'd0;
    end else begin
      aligned      <= aligned_next;
      re_index     <= re_index_next;
      symbol_index <= symbol_index_next;
    end
  end

  // Step the window
  always_comb begin
    window_state_next = window_state;
    case (window_state)
      IDLE: begin
        if (start_command) begin
          window_state_next = PENDING;
        end
      end
      PENDING: begin
        if (stop_command) begin
          window_state_next = IDLE;
        end else if (opening) begin
          window_state_next = OPEN;
        end
      end
      OPEN: begin
        if (window_close) begin
          window_state_next = IDLE;
        end else if (error_in_window) begin
          window_state_next = CLOSING;
        end
      end
      default: begin
        if (window_close) begin
          window_state_next = IDLE;
        end
      end
    endcase
  end

  // A beat taken right after START is checked against a state that did
  // not yet hold PENDING, so the window opens only from the second cycle of
  // PENDING on.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      window_state <= IDLE;
      armed        <= 1'b0;
      stop_request <= 1'b0;
      window_open  <= 1'b0;
      count        <= 5'd0;
    end else begin
      window_state <= window_state_next;
      armed        <= window_state == PENDING;
      window_open  <= opening;

      if (window_close) begin
        stop_request <= 1'b0;
      end else if (stop_command && (window_state == OPEN || window_state == CLOSING)) begin
        stop_request <= 1'b1;
      end

      if (opening) begin
        count <= 5'd1;
      end else if (writing && expect_subframe_last) begin
        count <= count + 5'd1;
      end
    end
  end

  // Write the symbol banks, each entry through its own clock gate
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar entry = 0; entry < 24; entry++) begin : g_entry
      logic        entry_write;
      logic        entry_clk;
      logic [31:0] entry_data;

      assign entry_write = writing && write_bank == bank && re_index == entry;

      wus_clock_gate u_gate (
        .clk         (clk_core),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= input_data;
      end

      assign bank_data[bank][entry] = entry_data;
    end
  end

  // Keep each bank's symbol position
  always_ff @(posedge clk_core) begin
    if (writing && re_index == 5'd0) begin
      bank_first_of_window[write_bank] <= opening;
      bank_symbol[write_bank]          <= symbol_index;
      bank_count[write_bank]           <= opening ? 5'd1 : count;
    end
  end

  // Track full, taken and free banks
  assign taking = sym_take && sym_valid;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_full_next[bank]  = (bank_full[bank] && !(taking && read_bank == 1'(bank)))
                           || (completing && write_bank == 1'(bank));
      bank_taken_next[bank] = (bank_taken[bank] && !(sym_release && sym_release_bank == 1'(bank)))
                           || (taking && read_bank == 1'(bank));
      bank_free_next[bank]  = !bank_full_next[bank] && !bank_taken_next[bank];
    end
  end

  assign write_bank_next = completing ? !write_bank : write_bank;
  assign read_bank_next  = taking ? !read_bank : read_bank;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      bank_full  <= 2'b00;
      bank_taken <= 2'b00;
      write_bank <= 1'b0;
      read_bank  <= 1'b0;
    end else begin
      bank_full  <= bank_full_next;
      bank_taken <= bank_taken_next;
      write_bank <= write_bank_next;
      read_bank  <= read_bank_next;
    end
  end

  // Present the oldest full bank
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= bank_full_next[read_bank_next];
    end
  end

  always_ff @(posedge clk_core) begin
    sym_bank              <= read_bank_next;
    sym_first_of_window   <= bank_first_of_window[read_bank_next];
    sym_first_of_subframe <= bank_symbol[read_bank_next] == 4'd0;
    sym_last_of_subframe  <= bank_symbol[read_bank_next] == LAST_SYMBOL;
    sym_count             <= bank_count[read_bank_next];
    sym_index             <= bank_symbol[read_bank_next];
  end

  // Decide whether the next beat could be taken at once. A beat that goes
  // into a bank needs a free bank at its first RE, and inside a window the
  // last RE of a symbol waits for near_done. When a beat is taken in this
  // cycle its markers are not yet known, so the check assumes that it
  // frames correctly or, if the intake is not aligned, that it aligns.
  function automatic logic must_wait(
    input logic          aligned_in,
    input window_state_t state_in,
    input logic [4:0]    index_in,
    input logic [3:0]    symbol_in,
    input logic          mode_in,
    input logic          free_in,
    input logic          near_done_in
  );
    logic written;
    written = aligned_in
           && (state_in == OPEN || (state_in == PENDING && index_in == 5'd0 && symbol_in == 4'd0));
    return written
        && ((index_in == 5'd0 && !free_in) || (index_in == (mode_in ? 5'd23 : 5'd11) && !near_done_in));
  endfunction

  always_comb begin
    logic          last;
    logic          written;
    logic [4:0]    index_after;
    logic [3:0]    symbol_after;
    window_state_t state_after;
    logic          bank_after;

    wait_idle = must_wait(aligned_next, window_state_next, re_index_next, symbol_index_next,
                          mode_target, bank_free_next[write_bank_next], near_done);

    // Step once more for the beat being taken
    last         = re_index_next == (mode_target ? 5'd23 : 5'd11);
    written      = window_state_next == OPEN
                || (window_state_next == PENDING && re_index_next == 5'd0 && symbol_index_next == 4'd0);
    index_after  = last ? 5'd0 : re_index_next + 5'd1;
    symbol_after = !last ? symbol_index_next
                 : symbol_index_next == LAST_SYMBOL ? 4'd0 : symbol_index_next + 4'd1;
    state_after  = window_state_next;
    if (written) begin
      state_after = OPEN;
    end
    bank_after   = written && last ? !write_bank_next : write_bank_next;

    if (aligned_next) begin
      wait_accept = must_wait(1'b1, state_after, index_after, symbol_after, mode_target,
                              bank_free_next[bank_after], near_done);
    end else begin
      wait_accept = (window_state_next == PENDING || window_state_next == OPEN)
                 && !bank_free_next[write_bank_next];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ready <= 1'b1;
    end else if (accept) begin
      ready <= !wait_accept;
    end else begin
      ready <= !wait_idle;
    end
  end

  // Feed the RE power sum
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      feed_valid <= 1'b0;
      feed_error <= 1'b0;
    end else begin
      feed_valid <= writing;
      feed_error <= error_in_window;
    end
  end

  always_ff @(posedge clk_core) begin
    feed_data  <= input_data;
    feed_first <= re_index == 5'd0 && symbol_index == 4'd0;
    feed_last  <= expect_subframe_last;
    feed_count <= opening ? 5'd1 : count;
  end

  // Queue the subframe records in order; a close drops what is left
  assign push = noise_push;
  assign pop  = record_take && fifo_valid[0];

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || window_close) begin
      fifo_valid <= 2'b00;
    end else begin
      case ({push, pop})
        2'b10: fifo_valid <= fifo_valid[0] ? 2'b11 : 2'b01;
        2'b01: fifo_valid <= {1'b0, fifo_valid[1]};
        default: fifo_valid <= fifo_valid;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (pop) begin
      fifo_count[0] <= fifo_valid[1] ? fifo_count[1] : noise_count;
      fifo_noise[0] <= fifo_valid[1] ? fifo_noise[1] : noise_value;
      fifo_error[0] <= fifo_valid[1] ? fifo_error[1] : noise_error;
    end else if (push && !fifo_valid[0]) begin
      fifo_count[0] <= noise_count;
      fifo_noise[0] <= noise_value;
      fifo_error[0] <= noise_error;
    end

    if (push && (pop ? fifo_valid[1] : fifo_valid[0])) begin
      fifo_count[1] <= noise_count;
      fifo_noise[1] <= noise_value;
      fifo_error[1] <= noise_error;
    end
  end

  assign record_valid = fifo_valid[0];
  assign record_count = fifo_count[0];
  assign record_noise = fifo_noise[0];
  assign record_error = fifo_error[0];

  // Report the status and hold each framing error for two cycles, so that
  // the AXI domain sees it at one of its edges
  assign status_busy    = window_state != IDLE;
  assign status_aligned = aligned;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      error_seen         <= 1'b0;
      event_stream_error <= 1'b0;
    end else begin
      error_seen         <= framing_error;
      event_stream_error <= framing_error || error_seen;
    end
  end

endmodule
