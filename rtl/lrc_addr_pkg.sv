// Core address map of the APB accesses that the bridge forwards.
package lrc_addr_pkg;

  // Word addresses (byte address bits 13:2) as the APB side forwards them: top registers at
  // 0x08 to 0x1C, the table at 0x100 to 0x2FC and the tile windows at 0x1000 to 0x2FFC.
  localparam logic [2:0] REG_BTEST_START = 3'd5;

  function automatic logic is_tile_access(input logic [11:0] addr);
    return addr[11] != addr[10];
  endfunction

  function automatic logic is_map_access(input logic [11:0] addr);
    return !is_tile_access(addr) && (addr[7] != addr[6]);
  endfunction

  function automatic logic [2:0] tile_access_channel(input logic [11:0] addr);
    return {addr[11], addr[9:8]};
  endfunction

  // Tile ports that an access uses: the channel of a tile window, or every channel that a
  // bond-test start names in its data
  function automatic logic [lrc_pkg::CHANNELS-1:0] access_ports(
    input logic [11:0]                  addr,
    input logic                         write,
    input logic [lrc_pkg::CHANNELS-1:0] mask
  );
    logic btest;
    btest = write && !is_tile_access(addr) && !is_map_access(addr) && (addr[2:0] == REG_BTEST_START);
    for (int c = 0; c < lrc_pkg::CHANNELS; c++) begin
      access_ports[c] = (is_tile_access(addr) && tile_access_channel(addr) == 3'(c)) || (btest && mask[c]);
    end
  endfunction

endpackage
