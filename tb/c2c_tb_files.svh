  // SCENARIO FILES
  localparam int STIM_MAX = 65536;
  localparam int EXPF_MAX = 65536;
  localparam int TRKF_MAX = 4096;
  localparam int CFG_MAX = 1024;

  logic [159:0] f_stim [STIM_MAX];
  logic [111:0] f_exp0 [EXPF_MAX];
  logic [111:0] f_exp1 [EXPF_MAX];
  logic [111:0] f_exp2 [EXPF_MAX];
  logic [111:0] f_exp3 [EXPF_MAX];
  logic [67:0] f_trk [TRKF_MAX];
  logic [79:0] f_cfg [CFG_MAX];
  logic [111:0] f_ops [CFG_MAX];

  bit scen_active = 1'b0;
  int scen_t0 = 0;
  int f_ptr [LANES];
  int f_trk_ptr = 0;
  int f_beats = 0;
  int f_pulses = 0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      f_ptr[l] = 0;
    end
  end

  function automatic logic [111:0] f_exp_line(input int l, input int i);
    case (l)
      0: return f_exp0[i];
      1: return f_exp1[i];
      2: return f_exp2[i];
      default: return f_exp3[i];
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
    if (!scen_active) begin
      return;
    end
    off = c - scen_t0;
    for (int l = 0; l < LANES; l++) begin
      line = f_exp_line(l, f_ptr[l]);
      while (line[111:80] != 32'hffffffff && int'(line[111:80]) < off) begin
        fail($sformatf("lane %0d: expected beat at offset %0d of the scenario never came", l, int'(line[111:80])));
        f_ptr[l]++;
        line = f_exp_line(l, f_ptr[l]);
      end
      seen = {1'b0, res_sol[l], res_eol[l], res_perr[l], res_prev_ok[l], res_next_ok[l], res_data[l]};
      if (line[111:80] != 32'hffffffff && int'(line[111:80]) == off) begin
        f_beats++;
        if (res_valid[l] != 1'b1) begin
          fail($sformatf("lane %0d offset %0d: scenario beat %0d missing", l, off, f_ptr[l]));
        end else if (seen != line[79:0]) begin
          fail($sformatf("lane %0d offset %0d beat %0d: seen %h, scenario %h", l, off, f_ptr[l], seen, line[79:0]));
        end
        f_ptr[l]++;
      end else if (res_valid[l] == 1'b1) begin
        fail($sformatf("lane %0d offset %0d: beat %h not in the scenario", l, off, seen));
      end
    end
    if (res_trk_valid == 1'b1 && off > 0) begin
      f_pulses++;
      while (f_trk[f_trk_ptr][67:36] != 32'hffffffff && int'(f_trk[f_trk_ptr][67:36]) < off) begin
        fail($sformatf("status pulse at scenario offset %0d never came", int'(f_trk[f_trk_ptr][67:36])));
        f_trk_ptr++;
      end
      if (f_trk[f_trk_ptr][67:36] == 32'hffffffff) begin
        // The list may end before the run does.
      end else if (int'(f_trk[f_trk_ptr][67:36]) != off) begin
        fail($sformatf("status pulse at scenario offset %0d not in the scenario", off));
      end else begin
        if (f_trk[f_trk_ptr][35:0] != {res_trk_region, res_trk_pitch}) begin
          fail($sformatf("status pulse at offset %0d: region %0d pitch %s, scenario region %0d pitch %s", off,
                         res_trk_region, fix_str(int'(res_trk_pitch)), f_trk[f_trk_ptr][35:28],
                         fix_str(int'(f_trk[f_trk_ptr][27:0]))));
        end
        f_trk_ptr++;
      end
    end
  endtask

  // Runs tests/cases/NAME when its files are there. found is 0 when the scenario is absent.
  task automatic run_scenario(input string name, output bit found);
    string base;
    int i;
    int t0;
    int count_before;
    int guard;
    int horizon;
    logic [159:0] line;
    base = {"tests/cases/", name, "/"};
    found = file_exists({base, "stim.hex"});
    if (!found) begin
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
      f_stim[k] = '1;
    end
    for (int k = 0; k < EXPF_MAX; k++) begin
      f_exp0[k] = '1;
      f_exp1[k] = '1;
      f_exp2[k] = '1;
      f_exp3[k] = '1;
    end
    for (int k = 0; k < TRKF_MAX; k++) begin
      f_trk[k] = '1;
    end
    for (int k = 0; k < CFG_MAX; k++) begin
      f_cfg[k] = '1;
      f_ops[k] = '1;
    end
    $readmemh({base, "config.hex"}, f_cfg);
    $readmemh({base, "stim.hex"}, f_stim);
    $readmemh({base, "exp_lane0.hex"}, f_exp0);
    $readmemh({base, "exp_lane1.hex"}, f_exp1);
    $readmemh({base, "exp_lane2.hex"}, f_exp2);
    $readmemh({base, "exp_lane3.hex"}, f_exp3);
    $readmemh({base, "exp_trk.hex"}, f_trk);
    if (file_exists({base, "ringops.hex"})) begin
      $readmemh({base, "ringops.hex"}, f_ops);
    end

    // CONFIGURATION
    i = 0;
    while (i < CFG_MAX && f_cfg[i][79:64] != 16'hffff) begin
      ring_write(int'(f_cfg[i][79:64]), f_cfg[i][63:0]);
      i++;
    end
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
    t0 = cyc - 1;
    scen_t0 = t0;
    for (int l = 0; l < LANES; l++) begin
      f_ptr[l] = 0;
    end
    f_trk_ptr = 0;
    scen_active = 1'b1;

    // STIMULUS AND RING WRITES DURING IT
    fork
      begin
        i = 0;
        line = f_stim[0];
        while (i < STIM_MAX && line[123:120] != 4'hf) begin
          drive_stamp = cyc;
          for (int l = 0; l < LANES; l++) begin
            in_valid[l] = line[12 + 28*l + 26];
            in_sol[l] = line[12 + 28*l + 25];
            in_eol[l] = line[12 + 28*l + 24];
            in_data[l] = line[12 + 28*l +: 24];
          end
          in_rgn_valid = line[8];
          in_rgn_id = line[7:0];
          i++;
          line = f_stim[i];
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
        for (int op = 0; op < CFG_MAX && f_ops[op][111:80] != 32'hffffffff; op++) begin
          while (cyc < scen_t0 + int'(f_ops[op][111:80])) begin
            @(negedge ring_clk);
          end
          ring_write(int'(f_ops[op][79:64]), f_ops[op][63:0]);
        end
      end
    join

    // DRAIN TO THE LAST LISTED PULSE
    horizon = 0;
    for (int k = 0; k < TRKF_MAX && f_trk[k][67:36] != 32'hffffffff; k++) begin
      horizon = int'(f_trk[k][67:36]);
    end
    guard = 0;
    while (cyc <= scen_t0 + horizon + 1 && guard < 10000) begin
      @(negedge clk);
      guard++;
    end
    for (int l = 0; l < LANES; l++) begin
      if (f_exp_line(l, f_ptr[l]) != '1) begin
        fail($sformatf("lane %0d: scenario beats from offset %0d on never came", l, int'(f_exp_line(l, f_ptr[l])[111:80])));
      end
    end
    if (f_trk[f_trk_ptr][67:36] != 32'hffffffff) begin
      fail($sformatf("status pulse at scenario offset %0d never came", int'(f_trk[f_trk_ptr][67:36])));
    end
    scen_active = 1'b0;
    $display("scenario %s: %0d stimulus cycles, %0d result beats and %0d status pulses compared",
             name, i, f_beats, f_pulses);
  endtask
