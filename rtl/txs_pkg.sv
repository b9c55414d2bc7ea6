// Murmanite-TXS sizes
package txs_pkg;

  localparam int NUM_PATHS = 16;
  localparam int PATH_W = $clog2(NUM_PATHS);
  localparam int NUM_ADAPTERS = 4;
  localparam int NUM_BANKS = 8;
  localparam int NUM_BLOCKS = 128;
  localparam int BLOCK_W = 7;
  localparam int SCAN_CHAINS = 24;

  localparam int DED_CREDIT_W = 10;
  localparam int POOL_CREDIT_W = 12;

endpackage
