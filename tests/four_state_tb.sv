`timescale 1ns/1ps
module four_state_tb;

  localparam int CHANNELS = 8;
  localparam realtime RESET_START = 1.0;
  localparam realtime RESET_END = 21.0;     // 20 ns, which covers 24 core_clk and 4 apb_clk cycles
  localparam int CORE_CYCLES = 1500;
  localparam int APB_TIMEOUT = 64;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0004;
  localparam logic [15:0] IRQ_STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE_ADDRESS = 16'h000C;
  localparam logic [15:0] UNUSED_ADDRESS = 16'h0800;
  localparam logic [7:0] TILE_CTRL = 8'h90;
  localparam logic [7:0] TILE_STATUS = 8'h91;

  logic test_mode;
  `include "../tb/lrc_top_ports.svh"

  sanidine_lrc dut (.*);

  int errors;
  int core_cycles;
  int apb_cycles;
  bit core_checked;
  bit apb_checked;
  int writes [CHANNELS];
  int reads [CHANNELS];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("four state: %0.3f ns: %s", $realtime, message);
    end
  endtask

  // CLOCKS
  // Both clocks start with the resets, and apb_clk is offset to stay clear of core_clk.
  initial begin
    core_clk = 1'b0;
    #(RESET_START);
    forever begin
      #0.417 core_clk = 1'b1;
      #0.416 core_clk = 1'b0;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #(RESET_START);
    #1.3;
    forever begin
      apb_clk = 1'b1;
      #2.5 apb_clk = 1'b0;
      #2.5;
    end
  end

  // RESETS
  initial begin
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #(RESET_START);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_END - RESET_START);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
  end

  // CHECKED FROM TWO CYCLES AFTER EACH RESET
  initial begin
    wait (core_rst_n === 1'b0);
    wait (core_rst_n === 1'b1);
    repeat (2) @(posedge core_clk);
    core_checked = 1'b1;
  end

  initial begin
    wait (apb_rst_n === 1'b0);
    wait (apb_rst_n === 1'b1);
    repeat (2) @(posedge apb_clk);
    apb_checked = 1'b1;
  end

  // CORE OUTPUTS
  int core_reset_cycles;

  always @(posedge core_clk) begin
    if (core_checked && $isunknown({fab_wr_ready, fab_rd_valid, scan_out})) begin
      fail($sformatf("unknown core output: fab_wr_ready %b, fab_rd_valid %b, scan_out %b",
                     fab_wr_ready, fab_rd_valid, scan_out));
    end
    // The reset reaches the tile registers through two pipeline stages and the tile's own reset register.
    if (!core_rst_n && core_reset_cycles >= 8 && (fab_wr_ready !== '0 || fab_rd_valid !== '0)) begin
      fail($sformatf("fabric port active in core reset: fab_wr_ready %b, fab_rd_valid %b",
                     fab_wr_ready, fab_rd_valid));
    end
    core_cycles++;
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
  end

  // APB OUTPUTS
  int apb_reset_cycles;

  always @(posedge apb_clk) begin
    if (apb_checked && $isunknown({apb_pready, apb_pslverr, irq})) begin
      fail($sformatf("unknown APB output: apb_pready %b, apb_pslverr %b, irq %b", apb_pready, apb_pslverr, irq));
    end
    if (apb_checked && apb_pready === 1'b1 && !(apb_psel && apb_penable)) begin
      fail("apb_pready high outside an access phase");
    end
    if (!apb_rst_n && apb_reset_cycles >= 1 && apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready %b in APB reset", apb_pready));
    end
    apb_cycles++;
    apb_reset_cycles = apb_rst_n ? 0 : apb_reset_cycles + 1;
  end

  // FABRIC TRAFFIC
  // Every channel offers a new flit after each transfer, and the read stream is always ready.
  always @(posedge core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (fab_wr_valid[c] && fab_wr_ready[c] === 1'b1) begin
        writes[c]++;
      end
      if (fab_rd_ready[c] && fab_rd_valid[c] === 1'b1) begin
        reads[c]++;
        if ($isunknown({fab_rd_data[224*c +: 224], fab_rd_cmd[16*c +: 16]})) begin
          fail($sformatf("channel %0d read flit holds unknown bits", c));
        end
      end
    end
  end

  always @(negedge core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      fab_wr_data[224*c +: 224] <= {7{32'(writes[c] * CHANNELS + c)}};
      fab_wr_cmd[16*c +: 16] <= 16'(writes[c]);
    end
    fab_wr_valid <= core_checked ? '1 : '0;
  end

  // APB ACCESSES
  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge apb_clk);
    apb_penable = 1'b1;

    // apb_pready only changes at rising edges, so its value here is what the next edge samples.
    waited = 0;
    while (apb_pready !== 1'b1 && waited < APB_TIMEOUT) begin
      @(negedge apb_clk);
      waited++;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB access to 0x%h not answered in %0d cycles", address, APB_TIMEOUT));
    end else if (!write && $isunknown(apb_prdata)) begin
      fail($sformatf("APB read of 0x%h returned %h", address, apb_prdata));
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic logic [15:0] tile_address(input int channel, input logic [7:0] register);
    return 16'h1000 + 16'(channel) * 16'h400 + 16'(register) * 16'd4;
  endfunction

  logic [31:0] read_data;
  logic        error;
  logic [1:0]  link_state [CHANNELS];

  initial begin
    errors = 0;
    core_cycles = 0;
    apb_cycles = 0;
    core_reset_cycles = 0;
    apb_reset_cycles = 0;
    core_checked = 1'b0;
    apb_checked = 1'b0;
    drive_inputs_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      writes[c] = 0;
      reads[c] = 0;
    end

    // The design starts unknown, so its registered outputs are unknown before any reset.
    #0.5;
    if (!$isunknown({fab_wr_ready, fab_rd_valid, apb_pready})) begin
      fail("outputs known before reset: the simulation does not start in four states");
    end

    wait (apb_checked && core_checked);

    // Top registers
    apb_access(1'b0, ID_ADDRESS, '0, read_data, error);
    if (read_data !== 32'h4C52_4301 || error !== 1'b0) begin
      fail($sformatf("ID read %h, error %b", read_data, error));
    end
    apb_access(1'b1, IRQ_ENABLE_ADDRESS, 32'h0000_FFFF, read_data, error);
    apb_access(1'b0, UNUSED_ADDRESS, '0, read_data, error);
    if (error !== 1'b1 || read_data !== '0) begin
      fail($sformatf("unused address read %h, error %b", read_data, error));
    end
    apb_access(1'b0, STATUS_ADDRESS, '0, read_data, error);
    if (read_data[0] !== 1'b1 || error !== 1'b0) begin
      fail($sformatf("STATUS read %h, error %b: core domain not out of reset", read_data, error));
    end

    // Tile registers through the configuration pipes
    for (int c = 0; c < CHANNELS; c++) begin
      apb_access(1'b1, tile_address(c, TILE_CTRL), 32'd1, read_data, error);
      if (error !== 1'b0) begin
        fail($sformatf("channel %0d CTRL write, error %b", c, error));
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      apb_access(1'b0, tile_address(c, TILE_STATUS), '0, read_data, error);
      if (error !== 1'b0) begin
        fail($sformatf("channel %0d STATUS read %h, error %b", c, read_data, error));
      end
    end

    wait (core_cycles >= CORE_CYCLES);
    for (int c = 0; c < CHANNELS; c++) begin
      apb_access(1'b0, tile_address(c, TILE_STATUS), '0, read_data, error);
      link_state[c] = read_data[1:0];
    end
    apb_access(1'b0, IRQ_STATUS_ADDRESS, '0, read_data, error);

    for (int c = 0; c < CHANNELS; c++) begin
      $display("four state: channel %0d link state %0d, %0d flits written, %0d read", c, link_state[c],
               writes[c], reads[c]);
    end
    $display("four state: IRQ_STATUS %h, irq %b, %0d core and %0d APB cycles", read_data, irq, core_cycles,
             apb_cycles);
    if (errors != 0) begin
      $error("four state: FAIL, %0d errors", errors);
    end else begin
      $display("four state: PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5000;
    $error("four state: FAIL, no end after 5 us");
    $finish;
  end

endmodule
