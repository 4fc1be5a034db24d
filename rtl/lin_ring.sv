// Register ring node

module lin_ring
  import lin_top_pkg::*;
(
  input  logic                            ring_clk,
  input  logic                            reset_n,

  // Ring port
  input  logic                            ring_req,
  input  logic                            ring_write,
  input  logic [7:0]                      ring_addr,
  input  logic [31:0]                     ring_wdata,
  output logic                            ring_ack,
  output logic                            ring_err,
  output logic [31:0]                     ring_rdata,

  // CONTROL to the core
  output logic                            control_bypass,
  output logic [1:0]                      control_sign,

  // Table access to the core, held while table_request is high
  output logic                            table_request,
  output logic                            table_write,
  output logic [1:0]                      table_select,
  output logic [TABLE_ADDRESS_WIDTH-1:0]  table_address,
  output logic [SRAM_WIDTH-1:0]           table_write_data,
  input  logic                            table_acknowledge,
  input  logic                            table_refused,
  input  logic [SRAM_WIDTH-1:0]           table_read_data,

  // Core status, on clk
  input  logic                            bypass_active,
  input  logic                            core_reset_n
);

  // Register map
  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_TABLE_ADDR = 8'h02;
  localparam logic [7:0] ADDR_TABLE_CMD = 8'h03;
  localparam logic [5:0] PAGE_TABLE_WDATA = 6'h01;
  localparam logic [5:0] PAGE_TABLE_RDATA = 6'h02;

  localparam logic [31:0] COMMAND_WRITE = 32'd1;
  localparam logic [31:0] COMMAND_READ = 32'd2;

  localparam int DATA_WORDS = SRAM_WIDTH / 32;

  logic                                  acknowledge_sync;
  logic                                  refused_sync;
  logic                                  active_sync;
  logic                                  core_reset_n_sync;

  logic                                  clear_pending;
  logic [1:0]                            address_select;
  logic [TABLE_ADDRESS_WIDTH-1:0]        address_word;
  logic [DATA_WORDS-1:0][31:0]           write_words;
  logic [DATA_WORDS-1:0][31:0]           read_words;

  logic                                  take;
  logic                                  wdata_page;
  logic                                  rdata_page;
  logic [1:0]                            word_index;
  logic                                  read_ok;
  logic [31:0]                           read_value;
  logic                                  read_done;
  logic                                  register_write;
  logic                                  write_refused;

  logic                                  control_write;
  logic                                  signs_changed;
  logic                                  control_refused;
  logic                                  two_step;
  logic                                  control_done;

  logic                                  command_write;
  logic                                  command_ok;
  logic                                  table_start;
  logic                                  command_refused;
  logic                                  table_done;
  logic                                  table_failed;

  // Synchronize the core's answer and status
  lin_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (table_acknowledge),
    .data_out (acknowledge_sync)
  );

  lin_sync u_refused_sync (
    .clk      (ring_clk),
    .data_in  (table_refused),
    .data_out (refused_sync)
  );

  lin_sync u_active_sync (
    .clk      (ring_clk),
    .data_in  (bypass_active),
    .data_out (active_sync)
  );

  lin_sync u_core_reset_sync (
    .clk      (ring_clk),
    .data_in  (core_reset_n),
    .data_out (core_reset_n_sync)
  );

  // Take a transfer when idle and outside an answer cycle
  assign take = reset_n && ring_req && !ring_ack && !ring_err && !clear_pending && !table_request;
  assign wdata_page = ring_addr[7:2] == PAGE_TABLE_WDATA;
  assign rdata_page = ring_addr[7:2] == PAGE_TABLE_RDATA;
  assign word_index = ring_addr[1:0];

  // Decode reads
  always_comb begin
    read_ok = 1'b1;
    read_value = '0;
    if (ring_addr == ADDR_CONTROL) begin
      read_value = {29'd0, control_sign, control_bypass};
    end else if (ring_addr == ADDR_STATUS) begin
      read_value = {30'd0, !core_reset_n_sync, active_sync};
    end else if (ring_addr == ADDR_TABLE_ADDR) begin
      read_value = {22'd0, address_select, address_word};
    end else if (wdata_page) begin
      read_value = write_words[word_index];
    end else if (rdata_page) begin
      read_value = read_words[word_index];
    end else begin
      read_ok = 1'b0;
    end
  end

  assign read_done = take && !ring_write && read_ok;

  // Decode plain register writes
  assign register_write = take && ring_write && (ring_addr == ADDR_TABLE_ADDR || wdata_page);
  assign write_refused = take && ring_write && !(ring_addr == ADDR_CONTROL || ring_addr == ADDR_TABLE_CMD || ring_addr == ADDR_TABLE_ADDR || wdata_page);

  // Decode CONTROL writes
  // Signs change only while bypass is set. Clearing bypass together with a
  // sign change writes the signs first and clears bypass one edge later.
  assign control_write = take && ring_write && ring_addr == ADDR_CONTROL;
  assign signs_changed = ring_wdata[2:1] != control_sign;
  assign control_refused = control_write && !control_bypass && signs_changed;
  assign two_step = control_write && control_bypass && !ring_wdata[0] && signs_changed;
  assign control_done = (control_write && !control_refused && !two_step) || clear_pending;

  // Decode table commands
  assign command_write = take && ring_write && ring_addr == ADDR_TABLE_CMD;
  assign command_ok = (ring_wdata == COMMAND_WRITE || ring_wdata == COMMAND_READ) && address_select != 2'd3 && core_reset_n_sync && active_sync;
  assign command_refused = command_write && !command_ok;

  // Start the handshake only after the core has dropped its last acknowledge
  assign table_start = command_write && command_ok && !acknowledge_sync;

  // End the table access on the core's answer or on a core reset
  assign table_done = table_request && (acknowledge_sync || !core_reset_n_sync);
  assign table_failed = !core_reset_n_sync || refused_sync;

  // Answer registers
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      ring_ack <= 1'b0;
      ring_err <= 1'b0;
    end else begin
      ring_ack <= read_done || register_write || control_done || (table_done && !table_failed);
      ring_err <= (take && !ring_write && !read_ok) || write_refused || control_refused || command_refused || (table_done && table_failed);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      ring_rdata <= '0;
    end else if (read_done) begin
      ring_rdata <= read_value;
    end else begin
      ring_rdata <= '0;
    end
  end

  // CONTROL bypass, set at the first edge of a ring reset
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      control_bypass <= 1'b1;
    end else if (control_write && !control_refused && !two_step) begin
      control_bypass <= ring_wdata[0];
    end else if (clear_pending) begin
      control_bypass <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= two_step;
    end
  end

  // CONTROL signs, cleared once bypass is set
  // The reset clears the signs only at an edge before which bypass was
  // already set, also from an unknown power-up state, so the core never sees
  // a sign change while a block can be corrected.
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      if (control_bypass) begin
        control_sign <= '0;
      end
    end else if (control_write && !control_refused) begin
      control_sign <= ring_wdata[2:1];
    end
  end

  // TABLE_ADDR and TABLE_WDATA
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      address_select <= '0;
      address_word <= '0;
    end else if (register_write && ring_addr == ADDR_TABLE_ADDR) begin
      address_select <= ring_wdata[9:8];
      address_word <= ring_wdata[7:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      write_words <= '0;
    end else if (register_write && wdata_page) begin
      write_words[word_index] <= ring_wdata;
    end
  end

  // TABLE_RDATA, loaded by a completed table read
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      read_words <= '0;
    end else if (table_done && !table_failed && !table_write) begin
      read_words <= table_read_data;
    end
  end

  // Table request to the core
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      table_request <= 1'b0;
    end else if (table_start) begin
      table_request <= 1'b1;
    end else if (table_done) begin
      table_request <= 1'b0;
    end
  end

  // Copy the access into its own registers
  // They carry no reset and change only when a request starts, so a ring
  // reset during an access leaves the core a stable word and address.
  always_ff @(posedge ring_clk) begin
    if (table_start) begin
      table_write <= ring_wdata == COMMAND_WRITE;
      table_select <= address_select;
      table_address <= address_word;
      table_write_data <= write_words;
    end
  end

  // Check that a sign changes only under bypass
  // Bypass must be set at the edge before the change and still be set after
  // it, so that the core's synchronizers never see a sign change on a block
  // that is corrected. The check is off during reset, because $past has no
  // history from an unknown power-up state; the reset's own order is held by
  // the sign register's reset condition above.
  property signs_change_under_bypass;
    @(posedge ring_clk) disable iff (!reset_n) $changed(control_sign) |-> $past(control_bypass) && control_bypass;
  endproperty

  assert property (signs_change_under_bypass);

endmodule
