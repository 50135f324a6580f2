module rtr_tile
  import rtr_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,

  input  logic                        dsp_valid,
  input  logic                        dsp_class,
  input  logic [TILE_FUNC_W-1:0]      dsp_func,
  input  logic [HDR_W-1:0]            dsp_data,
  input  logic [SIDE_W-1:0]           dsp_side,

  input  logic                        tfc_valid,
  input  logic [TILE_FUNC_W-1:0]      tfc_func,
  input  logic                        tfc_class,
  input  logic                        tfc_stop,

  output logic                        tout_valid_p,
  output logic                        tout_valid_np,
  output logic [TILE_FUNC_W-1:0]      tout_func,
  output logic [HDR_W-1:0]            tout_data,
  output logic [SIDE_W-1:0]           tout_side,
  input  logic                        tout_credit_p,
  input  logic                        tout_credit_np
);

  logic                      rst_n;

  logic                      in_valid;
  logic                      in_class;
  logic [TILE_FUNC_W-1:0]    in_func;
  logic [HDR_W-1:0]          in_data;
  logic [SIDE_W-1:0]         in_side;

  logic                      fc_valid;
  logic [TILE_FUNC_W-1:0]    fc_func;
  logic                      fc_class;
  logic                      fc_stop;
  logic [CLASSES-1:0]        credit_return;

  logic [TILE_QUEUES-1:0]    nonempty;
  logic                      pick_valid;
  logic [TILE_FUNC_W-1:0]    pick_func;
  logic                      pick_class;
  logic                      pick_last;

  logic                      write_bank;
  logic [INDEX_W-1:0]        write_index;
  logic                      read_valid;
  logic                      read_bank;
  logic [INDEX_W-1:0]        read_index;
  logic [HDR_W-1:0]          hdr_rdata [2];
  logic [SIDE_W-1:0]         side_rdata [2];

  logic                      tail_read;
  logic [REGFILE_ADDR_W-1:0] tail_raddr;
  logic [REGFILE_W-1:0]      tail_rdata;
  logic                      tail_write;
  logic [REGFILE_ADDR_W-1:0] tail_waddr;
  logic [REGFILE_W-1:0]      tail_wdata;
  logic [REGFILE_W-1:0]      tail_wmask;

  logic                      link_read;
  logic [REGFILE_ADDR_W-1:0] link_raddr;
  logic [REGFILE_W-1:0]      link_rdata;
  logic                      link_write;
  logic [REGFILE_ADDR_W-1:0] link_waddr;
  logic [REGFILE_W-1:0]      link_wdata;
  logic [REGFILE_W-1:0]      link_wmask;

  logic                      new_head_valid;
  logic [TILE_FUNC_W-1:0]    new_head_func;
  logic                      new_head_class;
  logic [SLOT_W-1:0]         new_head_slot;
  logic                      new_head_pass;

  logic                      release_valid;
  logic [SLOT_W-1:0]         release_slot;
  logic                      next_valid;
  logic [TILE_FUNC_W-1:0]    next_func;
  logic                      next_pass;

  // chains are stitched in the layout flow
  assign scan_out = '0;

  // boundary registers
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      fc_valid <= 1'b0;
      credit_return <= '0;
    end else begin
      in_valid <= dsp_valid;
      fc_valid <= tfc_valid;
      credit_return[CLASS_P] <= tout_credit_p;
      credit_return[CLASS_NP] <= tout_credit_np;
    end
  end

  always_ff @(posedge core_clk) begin
    in_class <= dsp_class;
    in_func <= dsp_func;
    in_data <= dsp_data;
    in_side <= dsp_side;
    fc_func <= tfc_func;
    fc_class <= tfc_class;
    fc_stop <= tfc_stop;
  end

  rtr_enqueue u_enqueue (
    .clk(core_clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_func(in_func),
    .in_class(in_class),
    .in_rid(in_data[HDR_RID_LSB +: RID_W]),
    .in_ido(in_data[HDR_IDO_BIT]),
    .nonempty(nonempty),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .pick_valid(pick_valid),
    .pick_func(pick_func),
    .pick_class(pick_class),
    .pick_last(pick_last),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .write_bank(write_bank),
    .write_index(write_index),
    .tail_read(tail_read),
    .tail_raddr(tail_raddr),
    .tail_rdata(tail_rdata),
    .tail_write(tail_write),
    .tail_waddr(tail_waddr),
    .tail_wdata(tail_wdata),
    .tail_wmask(tail_wmask),
    .link_write(link_write),
    .link_waddr(link_waddr),
    .link_wdata(link_wdata),
    .link_wmask(link_wmask),
    .head_valid(new_head_valid),
    .head_func(new_head_func),
    .head_class(new_head_class),
    .head_slot(new_head_slot),
    .head_pass(new_head_pass)
  );

  rtr_pick u_pick (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enq_valid(in_valid),
    .enq_func(in_func),
    .enq_class(in_class),
    .fc_valid(fc_valid),
    .fc_func(fc_func),
    .fc_class(fc_class),
    .fc_stop(fc_stop),
    .credit_return(credit_return),
    .head_valid(new_head_valid),
    .head_func(new_head_func),
    .head_class(new_head_class),
    .head_pass(new_head_pass),
    .next_valid(next_valid),
    .next_func(next_func),
    .next_pass(next_pass),
    .nonempty(nonempty),
    .pick_valid(pick_valid),
    .pick_func(pick_func),
    .pick_class(pick_class),
    .pick_last(pick_last)
  );

  rtr_dequeue u_dequeue (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pick_valid(pick_valid),
    .pick_func(pick_func),
    .pick_class(pick_class),
    .pick_last(pick_last),
    .new_head_valid(new_head_valid),
    .new_head_func(new_head_func),
    .new_head_class(new_head_class),
    .new_head_slot(new_head_slot),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_index(read_index),
    .hdr_rdata(hdr_rdata),
    .side_rdata(side_rdata),
    .link_read(link_read),
    .link_raddr(link_raddr),
    .link_rdata(link_rdata),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .next_valid(next_valid),
    .next_func(next_func),
    .next_pass(next_pass),
    .tout_valid_p(tout_valid_p),
    .tout_valid_np(tout_valid_np),
    .tout_func(tout_func),
    .tout_data(tout_data),
    .tout_side(tout_side)
  );

  // header and attribute banks, never read and written in one cycle
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_read;
    logic bank_write;
    logic [INDEX_W-1:0] bank_addr;

    assign bank_read = read_valid & (read_bank == 1'(b));
    assign bank_write = in_valid & (write_bank == 1'(b));
    assign bank_addr = bank_write ? write_index : read_index;

    rtr_sram_hdr u_hdr (
      .clk(core_clk),
      .enable(bank_read | bank_write),
      .write(bank_write),
      .addr(bank_addr),
      .wdata(in_data),
      .rdata(hdr_rdata[b])
    );

    rtr_sram_attr u_attr (
      .clk(core_clk),
      .enable(bank_read | bank_write),
      .write(bank_write),
      .addr(bank_addr),
      .wdata(in_side),
      .rdata(side_rdata[b])
    );
  end

  rtr_regfile u_link (
    .clk(core_clk),
    .read(link_read),
    .raddr(link_raddr),
    .rdata(link_rdata),
    .write(link_write),
    .waddr(link_waddr),
    .wdata(link_wdata),
    .wmask(link_wmask)
  );

  rtr_regfile u_tail (
    .clk(core_clk),
    .read(tail_read),
    .raddr(tail_raddr),
    .rdata(tail_rdata),
    .write(tail_write),
    .waddr(tail_waddr),
    .wdata(tail_wdata),
    .wmask(tail_wmask)
  );

endmodule
