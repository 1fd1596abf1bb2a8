// Pollucite-MXU top level: buffers, engines, feeders, drain and the stack of eight tiles.
module mxu_top #(
  parameter int         COLUMNS        = 16,
  parameter logic [7:0] METAL_REVISION = mxu_release_pkg::METAL_REVISION
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [6:0]   scan_in,
  output logic [6:0]   scan_out,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [511:0] ld_data,
  output logic         dr_valid,
  input  logic         dr_ready,
  output logic [127:0] dr_data,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic [287:0] fill_in,
  output logic [287:0] fill_out
);

  localparam int B_BITS = 4 * COLUMNS * 8;

  // RESETS
  logic       clk_rst_n;
  logic       reg_clk_rst_n;
  logic [7:0] tile_rst_n_q;   // one copy per tile

  mxu_reset_sync u_rst_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (clk_rst_n)
  );

  mxu_reset_sync u_reg_rst_sync (
    .clk         (reg_clk),
    .rst_async_n (reg_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (reg_clk_rst_n)
  );

  always_ff @(posedge clk) begin
    tile_rst_n_q <= {8{clk_rst_n}};
  end

  // COMMANDS
  logic        load_next_valid;
  logic        load_next_b;
  logic        load_next_bank;
  logic [7:0]  load_next_base;
  logic [7:0]  load_next_last;
  logic [3:0]  load_next_ahead;
  logic        load_take;
  logic        compute_next_valid;
  logic        compute_next_drain;
  logic        compute_next_bank;
  logic [7:0]  compute_next_a_base;
  logic [7:0]  compute_next_b_base;
  logic [7:0]  compute_next_last;
  logic [3:0]  compute_next_ahead;
  logic        compute_take;
  logic        load_done;
  logic        a_release;
  logic        b_release;
  logic        load_busy;
  logic        compute_busy;
  logic        drain_busy;
  logic [31:0] groups;
  logic        creg_write;
  logic [5:0]  creg_addr;
  logic [31:0] creg_wdata;
  logic [31:0] creg_rdata;

  mxu_cmd u_cmd (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .load_next_valid     (load_next_valid),
    .load_next_b         (load_next_b),
    .load_next_bank      (load_next_bank),
    .load_next_base      (load_next_base),
    .load_next_last      (load_next_last),
    .load_next_ahead     (load_next_ahead),
    .load_take           (load_take),
    .compute_next_valid  (compute_next_valid),
    .compute_next_drain  (compute_next_drain),
    .compute_next_bank   (compute_next_bank),
    .compute_next_a_base (compute_next_a_base),
    .compute_next_b_base (compute_next_b_base),
    .compute_next_last   (compute_next_last),
    .compute_next_ahead  (compute_next_ahead),
    .compute_take        (compute_take),
    .load_done           (load_done),
    .a_release           (a_release),
    .b_release           (b_release),
    .load_busy           (load_busy),
    .compute_busy        (compute_busy),
    .drain_busy          (drain_busy),
    .groups              (groups),
    .creg_write          (creg_write),
    .creg_addr           (creg_addr),
    .creg_wdata          (creg_wdata),
    .creg_rdata          (creg_rdata)
  );

  // LOAD ENGINE
  logic         load_b_near;
  logic         load_b_next;
  logic         load_b_last;
  logic [1:0]   load_a_last;
  logic [1:0]   a_write;
  logic         b_write;
  logic [7:0]   write_addr;
  logic [511:0] write_data;

  mxu_load u_load (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_data     (ld_data),
    .next_valid  (load_next_valid),
    .next_b      (load_next_b),
    .next_bank   (load_next_bank),
    .next_base   (load_next_base),
    .next_last   (load_next_last),
    .next_ahead  (load_next_ahead),
    .take        (load_take),
    .a_release   (a_release),
    .b_release   (b_release),
    .load_done   (load_done),
    .load_b_near (load_b_near),
    .load_b_next (load_b_next),
    .load_b_last (load_b_last),
    .load_a_last (load_a_last),
    .a_write     (a_write),
    .b_write     (b_write),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .busy        (load_busy)
  );

  // COMPUTE ENGINE
  logic       shift_room;
  logic       shift_issue;
  logic [1:0] a_read;
  logic [7:0] a_read_addr;
  logic       b_read;
  logic [7:0] b_read_addr;
  logic       slot_group;
  logic       slot_shift;
  logic       slot_bank;
  logic       capture;

  mxu_seq #(
    .COLUMNS (COLUMNS)
  ) u_seq (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .next_valid  (compute_next_valid),
    .next_drain  (compute_next_drain),
    .next_bank   (compute_next_bank),
    .next_a_base (compute_next_a_base),
    .next_b_base (compute_next_b_base),
    .next_last   (compute_next_last),
    .next_ahead  (compute_next_ahead),
    .take        (compute_take),
    .load_done   (load_done),
    .load_b_near (load_b_near),
    .load_b_next (load_b_next),
    .load_b_last (load_b_last),
    .load_a_last (load_a_last),
    .a_release   (a_release),
    .b_release   (b_release),
    .shift_room  (shift_room),
    .shift_issue (shift_issue),
    .a_read      (a_read),
    .a_read_addr (a_read_addr),
    .b_read      (b_read),
    .b_read_addr (b_read_addr),
    .slot_group  (slot_group),
    .slot_shift  (slot_shift),
    .slot_bank   (slot_bank),
    .capture     (capture),
    .busy        (compute_busy),
    .groups      (groups)
  );

  // A BANKS
  logic [1:0]        a_enable;
  logic [1:0][7:0]   a_addr;
  logic [1:0][127:0] a_values;
  logic [1:0][31:0]  a_indices;

  assign a_enable[0] = a_read[0] || a_write[0];
  assign a_enable[1] = a_read[1] || a_write[1];
  assign a_addr[0]   = a_write[0] ? write_addr : a_read_addr;
  assign a_addr[1]   = a_write[1] ? write_addr : a_read_addr;

  mxu_sram_256x128 u_sram_a_values_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (a_enable[0]),
    .write   (a_write[0]),
    .addr    (a_addr[0]),
    .wdata   (write_data[127:0]),
    .rdata   (a_values[0])
  );

  mxu_sram_256x32 u_sram_a_indices_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (a_enable[0]),
    .write   (a_write[0]),
    .addr    (a_addr[0]),
    .wdata   (write_data[159:128]),
    .rdata   (a_indices[0])
  );

  mxu_sram_256x128 u_sram_a_values_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (a_enable[1]),
    .write   (a_write[1]),
    .addr    (a_addr[1]),
    .wdata   (write_data[127:0]),
    .rdata   (a_values[1])
  );

  mxu_sram_256x32 u_sram_a_indices_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (a_enable[1]),
    .write   (a_write[1]),
    .addr    (a_addr[1]),
    .wdata   (write_data[159:128]),
    .rdata   (a_indices[1])
  );

  // B BANKS
  // Bank r holds row 4g+r of B for every group g.
  logic              b_enable;
  logic [7:0]        b_addr;
  logic [3:0][127:0] b_data;

  assign b_enable = b_read || b_write;
  assign b_addr   = b_write ? write_addr : b_read_addr;

  mxu_sram_256x128 u_sram_b_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (b_enable),
    .write   (b_write),
    .addr    (b_addr),
    .wdata   (write_data[127:0]),
    .rdata   (b_data[0])
  );

  mxu_sram_256x128 u_sram_b_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (b_enable),
    .write   (b_write),
    .addr    (b_addr),
    .wdata   (write_data[255:128]),
    .rdata   (b_data[1])
  );

  mxu_sram_256x128 u_sram_b_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (b_enable),
    .write   (b_write),
    .addr    (b_addr),
    .wdata   (write_data[383:256]),
    .rdata   (b_data[2])
  );

  mxu_sram_256x128 u_sram_b_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (b_enable),
    .write   (b_write),
    .addr    (b_addr),
    .wdata   (write_data[511:384]),
    .rdata   (b_data[3])
  );

  // FEEDERS
  logic [7:0]        op_valid;
  logic [7:0]        op_shift;
  logic [7:0][15:0]  op_values;
  logic [7:0][3:0]   op_indices;
  logic [B_BITS-1:0] b_feed;

  mxu_feed #(
    .COLUMNS (COLUMNS)
  ) u_feed (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .slot_group  (slot_group),
    .slot_shift  (slot_shift),
    .slot_bank   (slot_bank),
    .b_read      (b_read),
    .a_values_0  (a_values[0]),
    .a_values_1  (a_values[1]),
    .a_indices_0 (a_indices[0]),
    .a_indices_1 (a_indices[1]),
    .b_data_0    (b_data[0]),
    .b_data_1    (b_data[1]),
    .b_data_2    (b_data[2]),
    .b_data_3    (b_data[3]),
    .op_valid    (op_valid),
    .op_shift    (op_shift),
    .op_values   (op_values),
    .op_indices  (op_indices),
    .b_feed      (b_feed)
  );

  // TILE STACK
  // B enters u_tile_0 and passes south through every tile. Scan chains 0 to 3
  // run the same way, from port to port through the stack and no top register.
  logic [7:0][B_BITS-1:0] b_chain;   // b_out of u_tile_7 is left open
  logic [8:0][3:0]        scan_chain;
  logic [7:0][15:0]       dr_words;

  assign b_chain[0]    = b_feed;
  assign scan_chain[0] = scan_in[3:0];

  // The tile is hardened at its own default COLUMNS, which must equal this
  // level's, so its copies take no parameter override.
  mxu_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[0]),
    .op_valid   (op_valid[0]),
    .op_shift   (op_shift[0]),
    .op_values  (op_values[0]),
    .op_indices (op_indices[0]),
    .b_in       (b_chain[0]),
    .b_out      (b_chain[1]),
    .dr_word    (dr_words[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[0]),
    .scan_out   (scan_chain[1])
  );

  mxu_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[1]),
    .op_valid   (op_valid[1]),
    .op_shift   (op_shift[1]),
    .op_values  (op_values[1]),
    .op_indices (op_indices[1]),
    .b_in       (b_chain[1]),
    .b_out      (b_chain[2]),
    .dr_word    (dr_words[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[1]),
    .scan_out   (scan_chain[2])
  );

  mxu_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[2]),
    .op_valid   (op_valid[2]),
    .op_shift   (op_shift[2]),
    .op_values  (op_values[2]),
    .op_indices (op_indices[2]),
    .b_in       (b_chain[2]),
    .b_out      (b_chain[3]),
    .dr_word    (dr_words[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[2]),
    .scan_out   (scan_chain[3])
  );

  mxu_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[3]),
    .op_valid   (op_valid[3]),
    .op_shift   (op_shift[3]),
    .op_values  (op_values[3]),
    .op_indices (op_indices[3]),
    .b_in       (b_chain[3]),
    .b_out      (b_chain[4]),
    .dr_word    (dr_words[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[3]),
    .scan_out   (scan_chain[4])
  );

  mxu_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[4]),
    .op_valid   (op_valid[4]),
    .op_shift   (op_shift[4]),
    .op_values  (op_values[4]),
    .op_indices (op_indices[4]),
    .b_in       (b_chain[4]),
    .b_out      (b_chain[5]),
    .dr_word    (dr_words[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[4]),
    .scan_out   (scan_chain[5])
  );

  mxu_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[5]),
    .op_valid   (op_valid[5]),
    .op_shift   (op_shift[5]),
    .op_values  (op_values[5]),
    .op_indices (op_indices[5]),
    .b_in       (b_chain[5]),
    .b_out      (b_chain[6]),
    .dr_word    (dr_words[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[5]),
    .scan_out   (scan_chain[6])
  );

  mxu_tile u_tile_6 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[6]),
    .op_valid   (op_valid[6]),
    .op_shift   (op_shift[6]),
    .op_values  (op_values[6]),
    .op_indices (op_indices[6]),
    .b_in       (b_chain[6]),
    .b_out      (b_chain[7]),
    .dr_word    (dr_words[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[6]),
    .scan_out   (scan_chain[7])
  );

  mxu_tile u_tile_7 (
    .clk        (clk),
    .rst_n      (tile_rst_n_q[7]),
    .op_valid   (op_valid[7]),
    .op_shift   (op_shift[7]),
    .op_values  (op_values[7]),
    .op_indices (op_indices[7]),
    .b_in       (b_chain[7]),
    .b_out      (),
    .dr_word    (dr_words[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[7]),
    .scan_out   (scan_chain[8])
  );

  // Chains 4 to 6 hold the top's own registers, which are stitched between
  // their ports after placement.
  assign scan_out = {3'b000, scan_chain[8]};

  // DRAIN
  mxu_drain u_drain (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .capture     (capture),
    .dr_words    (dr_words),
    .shift_issue (shift_issue),
    .shift_room  (shift_room),
    .dr_valid    (dr_valid),
    .dr_ready    (dr_ready),
    .dr_data     (dr_data),
    .busy        (drain_busy)
  );

  // FILL BUS
  logic [287:0] fill_mid;

  mxu_fill u_fill_south (
    .clk    (clk),
    .fill_d (fill_in),
    .fill_q (fill_mid)
  );

  mxu_fill u_fill_north (
    .clk    (clk),
    .fill_d (fill_mid),
    .fill_q (fill_out)
  );

  // REGISTER PORT
  logic        bridge_start;
  logic        bridge_write;
  logic [5:0]  bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_idle;
  logic        bridge_done;
  logic [31:0] bridge_rdata;

  mxu_regs #(
    .COLUMNS        (COLUMNS),
    .METAL_REVISION (METAL_REVISION)
  ) u_regs (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_clk_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .bridge_start (bridge_start),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_idle  (bridge_idle),
    .bridge_done  (bridge_done),
    .bridge_rdata (bridge_rdata)
  );

  mxu_reg_bridge u_reg_bridge (
    .reg_clk        (reg_clk),
    .reg_rst_sync_n (reg_clk_rst_n),
    .clk            (clk),
    .clk_rst_sync_n (clk_rst_n),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .start          (bridge_start),
    .write          (bridge_write),
    .addr           (bridge_addr),
    .wdata          (bridge_wdata),
    .idle           (bridge_idle),
    .done           (bridge_done),
    .rdata          (bridge_rdata),
    .creg_read      (),
    .creg_write     (creg_write),
    .creg_addr      (creg_addr),
    .creg_wdata     (creg_wdata),
    .creg_rdata     (creg_rdata)
  );

  // ASSERTIONS
  a_a0_port: assert property (@(posedge clk) disable iff (clk_rst_n !== 1'b1) !(a_read[0] && a_write[0]));
  a_a1_port: assert property (@(posedge clk) disable iff (clk_rst_n !== 1'b1) !(a_read[1] && a_write[1]));
  a_b_port: assert property (@(posedge clk) disable iff (clk_rst_n !== 1'b1) !(b_read && b_write));

endmodule
