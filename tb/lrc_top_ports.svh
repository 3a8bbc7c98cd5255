  // test_mode is declared by each bench, because one starts it high and the other leaves it unknown.
  logic          core_clk;
  logic          core_rst_n;
  logic          apb_clk;
  logic          apb_rst_n;
  logic          test_clk;
  logic          scan_en;
  logic [135:0]  scan_in;
  logic [135:0]  scan_out;
  logic [15:0]   apb_paddr;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          irq;
  logic [7:0]    fab_wr_valid;
  logic [7:0]    fab_wr_ready;
  logic [1791:0] fab_wr_data;
  logic [127:0]  fab_wr_cmd;
  logic [7:0]    fab_rd_valid;
  logic [7:0]    fab_rd_ready;
  logic [1791:0] fab_rd_data;
  logic [127:0]  fab_rd_cmd;

  // IDLE INPUTS
  task automatic drive_inputs_idle();
    test_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    fab_wr_valid = '0;
    fab_wr_data = '0;
    fab_wr_cmd = '0;
    fab_rd_ready = '1;
  endtask
