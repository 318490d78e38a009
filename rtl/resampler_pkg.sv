package resampler_pkg;

  // mac lanes: 12 reduces two rows a cycle, 6 reduces one. The release is 6; a configuration may define
  // RESAMPLER_LANES to build another (its design description names it).
`ifdef RESAMPLER_LANES
  parameter int LANES = `RESAMPLER_LANES;
`else
  parameter int LANES = 6;
`endif

  parameter int ROWS_PER_CYCLE = LANES / 6;
  parameter int REQUEST_INTERVAL = 36 / LANES;

  // Metal revision of the layout, read in ID[23:16]. Each metal-only change of the layout raises it, and moves the
  // revision cells' tie inputs to match.
  parameter logic [7:0] METAL_REVISION = 8'd1;

  // formats
  parameter int TEXEL_BITS = 16;
  parameter int WEIGHT_BITS = 14;
  parameter int WEIGHT_DIGITS = WEIGHT_BITS / 2;
  parameter int COORD_BITS = 18;
  parameter int PHASE_BITS = 12;
  parameter int TAG_BITS = 8;
  parameter int SAMPLE_BITS = 10;
  parameter int TAPS = 6;

  // tile and window
  parameter int TILE_SIZE = 64;
  parameter int BANKS = 8;
  parameter int WORDS = 256;
  parameter int WINDOW_COLUMNS = 8;
  parameter int WINDOW_ROWS = 6;
  parameter int SLOTS = 2;
  parameter int ENTRIES = SLOTS * WINDOW_ROWS * WINDOW_COLUMNS;
  parameter int STORED_ROWS = SLOTS * WINDOW_ROWS;
  parameter int FILL_BEATS = 512;

  // result fifo
  parameter int FIFO_DEPTH = 16;

  // request pipeline, counted from the request handshake in cycle 0
  parameter int FETCH_CYCLE = 12;
  parameter int READ_CYCLE = 17;
  parameter int WX_CYCLE = 16;
  parameter int WY_CYCLE = 19;

  // mac stages after the operand register
  parameter int MAC_STAGES = 7;
  parameter int RESULT_CYCLE = READ_CYCLE + REQUEST_INTERVAL + MAC_STAGES;

endpackage
