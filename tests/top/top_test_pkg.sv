package top_test_pkg;

  // engine model behaviour
  typedef enum int {
    ModeRandom = 0,
    ModeLockstep = 1,
    ModeGreedy = 2
  } engine_mode_t;

  engine_mode_t engine_mode = ModeRandom;
  int launch_percent = 70;
  int consume_percent = 80;
  int write_percent = 70;

  // edge window under test, [y][x], one byte per pixel as on the edge stream
  logic [7:0] edge_image [128][128];

  // latency and stop statistics, [pass][engine]
  int latency_min [2][4];
  int latency_max [2][4];
  int latency_count [2][4];
  int stop_blocked [2][4];
  int model_errors = 0;
  bit checks_on = 0;

  function automatic void model_error(string message);
    if (checks_on) begin
      if (model_errors < 50) $display("ERROR %s", message);
      model_errors++;
    end
  endfunction

  function automatic logic [15:0] load_pixel(int x, int y);
    logic [7:0] value;
    value = edge_image[y][x];
    return {value[7], 9'd0, value[5:0]};
  endfunction

  // stand-ins for the envelope passes, chosen so that a misrouted word shows
  function automatic logic [15:0] column_result(logic [15:0] pixel, int x, int y);
    logic [15:0] salt;
    salt = 16'(x * 131 + y * 7 + 16'h3c00);
    return {pixel[14:0], pixel[15]} ^ salt;
  endfunction

  function automatic logic [15:0] row_result(logic [15:0] pixel, int x, int y);
    logic [15:0] salt;
    salt = 16'(x * 17 + y * 389 + 16'h0a55);
    return {pixel[12:0], pixel[15:13]} + salt;
  endfunction

  function automatic logic [15:0] column_pixel(int x, int y);
    return column_result(load_pixel(x, y), x, y);
  endfunction

  function automatic logic [15:0] final_pixel(int x, int y);
    return row_result(column_pixel(x, y), x, y);
  endfunction

  function automatic void clear_statistics();
    for (int pass = 0; pass < 2; pass++) begin
      for (int engine = 0; engine < 4; engine++) begin
        latency_min[pass][engine] = 1 << 30;
        latency_max[pass][engine] = 0;
        latency_count[pass][engine] = 0;
        stop_blocked[pass][engine] = 0;
      end
    end
  endfunction

endpackage
