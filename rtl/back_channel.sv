// Back-channel receiver and the command FIFO from bc_clk to core_clk.
// The receiver keeps the last twelve valid nibbles in a sliding window and checks it once
// after every nibble. A window that starts with the sync byte and has a good CRC-8 is a
// frame: its command is written into an 8-entry FIFO with Gray pointers, or dropped whole
// when the FIFO is full, and the window starts again empty. A back-channel reset reaches the
// read side only through a synchronizer, and while it is seen the read side takes the write
// pointer, which drops every queued command and counts it as read. A core reset may come
// while bc_clk is stopped, so the core side also toggles a request to the write side, which
// clears itself and the receiver when the toggle arrives, and the read side reads nothing
// and counts nothing until the toggle has come back.
module back_channel (
  input  logic        bc_clk,
  input  logic        bc_rst_n,
  input  logic        bc_fifo_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        bc_rst_raw_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // nibble stream, bc_clk
  input  logic [3:0]  bc_rx_data,
  input  logic        bc_rx_valid,

  // command FIFO read side, core_clk
  output logic        command_valid,
  output logic [31:0] command_data,
  input  logic        command_pop,

  // counts for the frame header and the counters, core_clk
  output logic [3:0]  commands_written,
  output logic [3:0]  commands_read,
  output logic [15:0] command_drops,
  output logic [15:0] crc_errors
);

  localparam logic [7:0] SYNC    = 8'hD5;
  localparam logic [3:0] WINDOW  = 4'd12;
  localparam int         ENTRIES = 8;

  // One XOR tree a bit, rather than a chain through the bits above
  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    for (int i = 0; i < 16; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  function automatic logic [15:0] gray_increment(input logic [15:0] gray);
    logic [15:0] binary;
    binary = gray_to_binary(gray) + 16'd1;
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] pointer_to_binary(input logic [3:0] gray);
    return {gray[3], gray[3] ^ gray[2], ^gray[3:1], ^gray[3:0]};
  endfunction

  function automatic logic [3:0] pointer_increment(input logic [3:0] gray);
    logic [3:0] binary;
    binary = pointer_to_binary(gray) + 4'd1;
    return binary ^ (binary >> 1);
  endfunction

  // CRC-8 0x07 over the command bytes and the received CRC, most significant bit first.
  // A good frame leaves a zero residue.
  function automatic logic [7:0] crc_residue(input logic [39:0] bytes);
    logic [7:0] crc;
    crc = 8'h00;
    for (int b = 0; b < 5; b++) begin
      for (int i = 7; i >= 0; i--) begin
        crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bytes[8*b + i]) ? 8'h07 : 8'h00);
      end
    end
    return crc;
  endfunction

  // Receiver, bc_clk
  logic [47:0] window;
  logic        window_clk;
  logic [3:0]  fill;
  logic        fresh;
  logic        just_full;
  logic        framed;
  logic        sync_seen;
  logic        frame;
  logic        crc_failed;

  // Write side clear, both clocks
  logic        clear_request;
  logic        clear_request_bc;
  logic        clear_request_seen;
  logic        clear_acknowledge;
  logic        clear_arrived;
  logic        clear_n;
  logic        write_rst_n;
  logic        clear_acknowledge_core;
  logic        write_side_ready;

  // FIFO write side, bc_clk
  logic [3:0]               write_gray;
  logic [2:0]               write_address;
  logic [3:0]               read_gray_bc;
  logic                     full;
  logic                     write;
  logic [ENTRIES-1:0]       entry_clk;
  logic [ENTRIES-1:0][31:0] entry;
  logic [15:0]              crc_error_gray;
  logic [15:0]              drop_gray;

  // FIFO read side, core_clk
  logic        bc_running;
  logic [3:0]  write_gray_core;
  logic [3:0]  read_gray;
  logic [3:0]  read_binary;
  logic [15:0] crc_error_gray_core;
  logic [15:0] drop_gray_core;

  // Window of the last twelve valid nibbles, oldest in bits 3:0. Its contents need no reset,
  // because the fill count says how many of them belong to the window.
  clock_gate u_window_gate (
    .clk         (bc_clk),
    .enable      (bc_rx_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= {bc_rx_data, window[47:4]};
  end

  // Window check, one cycle after each nibble. A failed window counts only when it holds
  // exactly the twelve nibbles after a frame, so a run of failures counts once.
  assign sync_seen  = fresh & (fill == WINDOW) & (window[7:0] == SYNC);
  assign frame      = sync_seen & (crc_residue(window[47:8]) == 8'h00);
  assign crc_failed = sync_seen & ~frame & just_full & framed;

  // A frame empties the window, and a nibble taken in the same cycle starts the next one.
  always_ff @(posedge bc_clk or negedge bc_rst_n) begin
    if (!bc_rst_n) begin
      fill      <= '0;
      fresh     <= 1'b0;
      just_full <= 1'b0;
      framed    <= 1'b0;
    end else if (clear_arrived) begin
      fill      <= '0;
      fresh     <= 1'b0;
      just_full <= 1'b0;
      framed    <= 1'b0;
    end else begin
      fresh <= bc_rx_valid;
      if (frame) begin
        fill      <= {3'd0, bc_rx_valid};
        just_full <= 1'b0;
        framed    <= 1'b1;
      end else if (bc_rx_valid) begin
        fill      <= (fill == WINDOW) ? fill : fill + 4'd1;
        just_full <= (fill == WINDOW - 4'd1);
      end
    end
  end

  // Write side clear
  // The request toggles during every core reset, and only there, so at most one toggle is
  // on its way at a time. Its sampled copy is passed on only once two samples agree, so that
  // a copy left in the stages by a clock that stopped can still make only one toggle. The
  // flops that carry it have no core reset of their own, because they must keep the toggle
  // through a reset with bc_clk stopped. With bc_clk running, the core reset clears them
  // through the bc_clk reset synchronizer, which also gives a four-state simulation a known
  // start.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) clear_request <= ~clear_acknowledge_core;
  end

  synchronizer #(
    .WIDTH (1)
  ) u_clear_request_sync (
    .clk      (bc_clk),
    .rst_n    (bc_fifo_rst_n),
    .async_in (clear_request),
    .sync_out (clear_request_bc)
  );

  always_ff @(posedge bc_clk or negedge bc_fifo_rst_n) begin
    if (!bc_fifo_rst_n) begin
      clear_request_seen <= 1'b0;
      clear_acknowledge  <= 1'b0;
      clear_n            <= 1'b0;
    end else begin
      clear_request_seen <= clear_request_bc;
      if (clear_request_bc == clear_request_seen) clear_acknowledge <= clear_request_seen;
      clear_n <= ~clear_arrived;
    end
  end

  assign clear_arrived = (clear_request_bc == clear_request_seen) & (clear_request_seen != clear_acknowledge);

  // In test mode the core reset port drives the write side, so scan controls it.
  assign write_rst_n = test_mode ? bc_fifo_rst_n : clear_n;

  // FIFO write side, reset by the core reset only
  assign write_address = pointer_to_binary(write_gray)[2:0];
  assign full          = (write_gray == {~read_gray_bc[3:2], read_gray_bc[1:0]});
  assign write         = frame & ~full;

  synchronizer #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk      (bc_clk),
    .rst_n    (write_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_bc)
  );

  always_ff @(posedge bc_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_gray     <= '0;
      crc_error_gray <= '0;
      drop_gray      <= '0;
    end else begin
      if (write) write_gray <= pointer_increment(write_gray);
      if (crc_failed) crc_error_gray <= gray_increment(crc_error_gray);
      if (frame & full) drop_gray <= gray_increment(drop_gray);
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [31:0] word;

    clock_gate u_gate (
      .clk         (bc_clk),
      .enable      (write & (write_address == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= window[39:8];
    end

    assign entry[i] = word;
  end

  // FIFO read side
  // The acknowledge's synchronizer has no reset, since the request is loaded from it during
  // the reset. The read side waits one more cycle, so that the write pointer's synchronizer
  // has caught up with the clear.
  synchronizer #(
    .WIDTH (1)
  ) u_clear_acknowledge_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (clear_acknowledge),
    .sync_out (clear_acknowledge_core)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_side_ready <= 1'b0;
    end else begin
      write_side_ready <= (clear_acknowledge_core == clear_request);
    end
  end

  synchronizer #(
    .WIDTH (1)
  ) u_bc_reset_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (bc_rst_raw_n),
    .sync_out (bc_running)
  );

  synchronizer #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_core)
  );

  assign read_binary      = pointer_to_binary(read_gray);
  assign command_valid    = write_side_ready & bc_running & (read_gray != write_gray_core);
  assign command_data     = entry[read_binary[2:0]];
  assign commands_written = write_side_ready ? pointer_to_binary(write_gray_core) : 4'd0;
  assign commands_read    = read_binary;

  // While a back-channel reset is seen, every queued command is dropped.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_gray <= '0;
    end else if (!write_side_ready) begin
      read_gray <= '0;
    end else if (!bc_running) begin
      read_gray <= write_gray_core;
    end else if (command_pop & command_valid) begin
      read_gray <= pointer_increment(read_gray);
    end
  end

  // Counters
  synchronizer #(
    .WIDTH (16)
  ) u_crc_error_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (crc_error_gray),
    .sync_out (crc_error_gray_core)
  );

  synchronizer #(
    .WIDTH (16)
  ) u_drop_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (drop_gray),
    .sync_out (drop_gray_core)
  );

  // Synthesis shares the Gray-to-binary terms between the bits, which makes a
  // chain of 15 XOR gates. That takes most of a core_clk cycle, so the counts
  // are registered ahead of the register file's read mux.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      crc_errors    <= '0;
      command_drops <= '0;
    end else begin
      crc_errors    <= write_side_ready ? gray_to_binary(crc_error_gray_core) : 16'd0;
      command_drops <= write_side_ready ? gray_to_binary(drop_gray_core) : 16'd0;
    end
  end

endmodule
