// Ring access to the ten SRAMs behind the datapath's own requests
//
// Banks 0 to 3 hold the template, 4 to 7 the trend and 8 and 9 the segment
// log. A datapath request always takes its bank. The one pending ring access
// goes out in the first cycle in which its bank has no datapath request. The
// bank's read data is registered next to each SRAM row in the following
// cycle, and mem_done comes with the registered word one cycle after that.
module mem_access (
  input  logic         clk,
  input  logic         reset,

  // datapath requests
  input  logic [3:0]   tmpl_ce,
  input  logic [3:0]   tmpl_we,
  input  logic [31:0]  tmpl_addr,
  input  logic [255:0] tmpl_wdata,
  input  logic [3:0]   tr_ce,
  input  logic [3:0]   tr_we,
  input  logic [31:0]  tr_addr,
  input  logic [255:0] tr_wdata,
  input  logic [1:0]   lg_ce,
  input  logic [1:0]   lg_we,
  input  logic [15:0]  lg_addr,
  input  logic [127:0] lg_wdata,

  // ring command from core_regs, held until mem_done
  input  logic         mem_request,
  input  logic         mem_write,
  input  logic [3:0]   mem_select,
  input  logic [7:0]   mem_addr,
  input  logic [63:0]  mem_wdata,
  output logic         mem_done,
  output logic [63:0]  mem_rdata,

  // SRAM wrappers
  output logic [9:0]   sram_ce,
  output logic [9:0]   sram_we,
  output logic [79:0]  sram_addr,
  output logic [639:0] sram_wdata,
  input  logic [639:0] sram_rdata
);

  localparam int BANKS = 10;

  logic [9:0]   datapath_ce;
  logic [9:0]   datapath_we;
  logic [79:0]  datapath_addr;
  logic [639:0] datapath_wdata;

  assign datapath_ce = {lg_ce, tr_ce, tmpl_ce};
  assign datapath_we = {lg_we, tr_we, tmpl_we};
  assign datapath_addr = {lg_addr, tr_addr, tmpl_addr};
  assign datapath_wdata = {lg_wdata, tr_wdata, tmpl_wdata};

  // bank select; a select above 9 names no SRAM and completes at once
  logic [9:0] bank_selected;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_selected[bank] = (mem_select == 4'(bank));
    end
  end

  // pending ring access
  logic       pending;
  logic       issue;
  logic       read_cycle_q;
  logic [9:0] ring_ce;

  assign issue = pending & ~|(bank_selected & datapath_ce);
  assign ring_ce = {BANKS{issue}} & bank_selected;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      read_cycle_q <= 1'b0;
      mem_done <= 1'b0;
    end else begin
      pending <= mem_request | (pending & ~issue);
      read_cycle_q <= issue;
      mem_done <= read_cycle_q;
    end
  end

  // wrapper ports
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      sram_ce[bank] = datapath_ce[bank] | ring_ce[bank];
      sram_we[bank] = datapath_ce[bank] ? datapath_we[bank] : mem_write;
      sram_addr[8*bank +: 8] = datapath_ce[bank] ? datapath_addr[8*bank +: 8] : mem_addr;
      sram_wdata[64*bank +: 64] = datapath_ce[bank] ? datapath_wdata[64*bank +: 64] : mem_wdata;
    end
  end

  // Read data, one register per SRAM row
  // The north row holds banks 0 to 3 and 8, the south row 4 to 7 and 9, 150 um
  // apart. The bank select is registered and each row's word is registered on
  // its own, so no select or data path crosses the die within a cycle.
  localparam logic [9:0] NORTH_BANKS = 10'b01_0000_1111;

  logic [9:0]  read_select_q;
  logic [63:0] north_word;
  logic [63:0] south_word;
  logic [63:0] north_data_q;
  logic [63:0] south_data_q;

  always_ff @(posedge clk) begin
    read_select_q <= bank_selected;
  end

  always_comb begin
    north_word = 64'd0;
    south_word = 64'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (NORTH_BANKS[bank]) begin
        north_word = north_word | ({64{read_select_q[bank]}} & sram_rdata[64*bank +: 64]);
      end else begin
        south_word = south_word | ({64{read_select_q[bank]}} & sram_rdata[64*bank +: 64]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_cycle_q) begin
      north_data_q <= north_word;
      south_data_q <= south_word;
    end
  end

  // valid while mem_done is high; a select above 9 reads 0
  assign mem_rdata = north_data_q | south_data_q;

endmodule
