  // SCENARIO FILES
  localparam int STIM_MAX = 65536;
  localparam int LANE_FILE_MAX = 65536;
  localparam int STATUS_FILE_MAX = 4096;
  localparam int CFG_MAX = 1024;

  logic [159:0] file_stim [STIM_MAX];
  logic [111:0] file_lane0 [LANE_FILE_MAX];
  logic [111:0] file_lane1 [LANE_FILE_MAX];
  logic [111:0] file_lane2 [LANE_FILE_MAX];
  logic [111:0] file_lane3 [LANE_FILE_MAX];
  logic [67:0] file_status [STATUS_FILE_MAX];
  logic [79:0] file_config [CFG_MAX];
  logic [111:0] file_ringops [CFG_MAX];

  bit file_active = 1'b0;
  int file_t0 = 0;
  int file_next [LANES];
  int file_status_next = 0;
  int file_beats = 0;
  int file_pulses = 0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      file_next[l] = 0;
    end
  end

  function automatic logic [111:0] file_lane_line(input int l, input int i);
    case (l)
      0: return file_lane0[i];
      1: return file_lane1[i];
      2: return file_lane2[i];
      default: return file_lane3[i];
    endcase
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // Compares every result beat and every status pulse with the scenario's expected lists.
  task automatic files_step(input int c);
    int off;
    logic [111:0] line;
    logic [79:0] seen;
    if (!file_active) begin
      return;
    end
    off = c - file_t0;
    for (int l = 0; l < LANES; l++) begin
      line = file_lane_line(l, file_next[l]);
      while (line[111:80] != 32'hffffffff && int'(line[111:80]) < off) begin
        fail($sformatf("lane %0d: expected beat at offset %0d of the scenario never came", l, int'(line[111:80])));
        file_next[l]++;
        line = file_lane_line(l, file_next[l]);
      end
      seen = {1'b0, res_sol[l], res_eol[l], res_perr[l], res_prev_ok[l], res_next_ok[l], res_data[l]};
      if (line[111:80] != 32'hffffffff && int'(line[111:80]) == off) begin
        file_beats++;
        if (res_valid[l] != 1'b1) begin
          fail($sformatf("lane %0d offset %0d: scenario beat %0d missing", l, off, file_next[l]));
        end else if (seen != line[79:0]) begin
          fail($sformatf("lane %0d offset %0d beat %0d: seen %h, scenario %h", l, off, file_next[l], seen, line[79:0]));
        end
        file_next[l]++;
      end else if (res_valid[l] == 1'b1) begin
        fail($sformatf("lane %0d offset %0d: beat %h not in the scenario", l, off, seen));
      end
    end
    if (res_trk_valid == 1'b1 && off > 0) begin
      file_pulses++;
      while (file_status[file_status_next][67:36] != 32'hffffffff && int'(file_status[file_status_next][67:36]) < off) begin
        fail($sformatf("status pulse at scenario offset %0d never came", int'(file_status[file_status_next][67:36])));
        file_status_next++;
      end
      if (file_status[file_status_next][67:36] == 32'hffffffff) begin
        // The list may end before the run does.
      end else if (int'(file_status[file_status_next][67:36]) != off) begin
        fail($sformatf("status pulse at scenario offset %0d not in the scenario", off));
      end else begin
        if (file_status[file_status_next][35:0] != {res_trk_region, res_trk_pitch}) begin
          fail($sformatf("status pulse at offset %0d: region %0d pitch %s, scenario region %0d pitch %s", off,
                         res_trk_region, fixed_str(int'(res_trk_pitch)), file_status[file_status_next][35:28],
                         fixed_str(int'(file_status[file_status_next][27:0]))));
        end
        file_status_next++;
      end
    end
  endtask

  // Runs the scenario in tests/cases/NAME.
  task automatic run_scenario(input string name);
    string base;
    int i;
    int t0;
    int count_before;
    int guard;
    int horizon;
    logic [159:0] line;
    base = {"tests/cases/", name, "/"};
    if (!file_exists({base, "stim.hex"})) begin
      fail($sformatf("scenario %s is missing", name));
      return;
    end
    if (!file_exists({base, "config.hex"}) || !file_exists({base, "exp_trk.hex"}) ||
        !file_exists({base, "exp_lane0.hex"}) || !file_exists({base, "exp_lane1.hex"}) ||
        !file_exists({base, "exp_lane2.hex"}) || !file_exists({base, "exp_lane3.hex"})) begin
      fail($sformatf("scenario %s is incomplete", name));
      return;
    end
    for (int k = 0; k < STIM_MAX; k++) begin
      file_stim[k] = '1;
    end
    for (int k = 0; k < LANE_FILE_MAX; k++) begin
      file_lane0[k] = '1;
      file_lane1[k] = '1;
      file_lane2[k] = '1;
      file_lane3[k] = '1;
    end
    for (int k = 0; k < STATUS_FILE_MAX; k++) begin
      file_status[k] = '1;
    end
    for (int k = 0; k < CFG_MAX; k++) begin
      file_config[k] = '1;
      file_ringops[k] = '1;
    end
    $readmemh({base, "config.hex"}, file_config);
    $readmemh({base, "stim.hex"}, file_stim);
    $readmemh({base, "exp_lane0.hex"}, file_lane0);
    $readmemh({base, "exp_lane1.hex"}, file_lane1);
    $readmemh({base, "exp_lane2.hex"}, file_lane2);
    $readmemh({base, "exp_lane3.hex"}, file_lane3);
    $readmemh({base, "exp_trk.hex"}, file_status);
    if (file_exists({base, "ringops.hex"})) begin
      $readmemh({base, "ringops.hex"}, file_ringops);
    end
    tstat_file_load(base);

    // CONFIGURATION
    tstat_hold++;
    i = 0;
    while (i < CFG_MAX && file_config[i][79:64] != 16'hffff) begin
      ring_write(int'(file_config[i][79:64]), file_config[i][63:0]);
      i++;
    end
    tstat_hold--;
    $display("scenario %s: %0d configuration writes", name, i);

    // ALIGNMENT ON A STATUS PULSE
    count_before = trk_pulses;
    guard = 0;
    while (trk_pulses == count_before && guard < 200) begin
      @(negedge clk);
      guard++;
    end
    if (trk_pulses == count_before) begin
      fail("no status pulse to align the scenario on");
      return;
    end
    t0 = cycle - 1;
    file_t0 = t0;
    for (int l = 0; l < LANES; l++) begin
      file_next[l] = 0;
    end
    file_status_next = 0;
    file_active = 1'b1;

    // STIMULUS AND RING WRITES DURING IT
    fork
      begin
        i = 0;
        line = file_stim[0];
        while (i < STIM_MAX && line[123:120] != 4'hf) begin
          drive_stamp = cycle;
          for (int l = 0; l < LANES; l++) begin
            in_valid[l] = line[12 + 28*l + 26];
            in_sol[l] = line[12 + 28*l + 25];
            in_eol[l] = line[12 + 28*l + 24];
            in_data[l] = line[12 + 28*l +: 24];
          end
          in_rgn_valid = line[8];
          in_rgn_id = line[7:0];
          i++;
          line = file_stim[i];
          @(negedge clk);
        end
        drive_stamp = -1;
        in_rgn_valid = 1'b0;
        in_rgn_id = '0;
        for (int l = 0; l < LANES; l++) begin
          lane_idle(l);
        end
      end
      begin
        for (int op = 0; op < CFG_MAX && file_ringops[op][111:80] != 32'hffffffff; op++) begin
          while (cycle < file_t0 + int'(file_ringops[op][111:80])) begin
            @(negedge ring_clk);
          end
          ring_write(int'(file_ringops[op][79:64]), file_ringops[op][63:0]);
        end
      end
    join

    // DRAIN TO THE LAST LISTED PULSE
    horizon = 0;
    for (int k = 0; k < STATUS_FILE_MAX && file_status[k][67:36] != 32'hffffffff; k++) begin
      horizon = int'(file_status[k][67:36]);
    end
    guard = 0;
    while (cycle <= file_t0 + horizon + 1 && guard < 10000) begin
      @(negedge clk);
      guard++;
    end
    for (int l = 0; l < LANES; l++) begin
      if (file_lane_line(l, file_next[l]) != '1) begin
        fail($sformatf("lane %0d: scenario beats from offset %0d on never came", l, int'(file_lane_line(l, file_next[l])[111:80])));
      end
    end
    if (file_status[file_status_next][67:36] != 32'hffffffff) begin
      fail($sformatf("status pulse at scenario offset %0d never came", int'(file_status[file_status_next][67:36])));
    end
    tstat_file_close();
    file_active = 1'b0;
    $display("scenario %s: %0d stimulus cycles, %0d result beats and %0d status pulses compared",
             name, i, file_beats, file_pulses);
  endtask
