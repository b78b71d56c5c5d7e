// Self-checking top-level testbench of rcu_top, driven by the cases in tests/cases
`timescale 1ns/1ps

module rcu_tb;

  localparam RAYS = 18;
  localparam MAX_PHASES = 256;
  localparam MAX_RAY_LINES = 16384;
  localparam MAX_FILL_LINES = 32768;
  localparam MAX_RESULTS = 16384;
  localparam CLEAR_MIN = 256;
  localparam CLEAR_MAX = 300;
  localparam BRICK_BEATS = 64;
  localparam CUT_BEATS = 16;
  localparam STALL_LIMIT = 40000;
  localparam SWEEP_STALL_LIMIT = 4000;
  localparam MAX_CYCLES = 3000000;
  localparam DRAIN_CYCLES = 200;
  localparam MAX_ERRORS = 10;
  localparam SEED = 32'h0001_2345;
  localparam real FILL_PERIOD = 1.25;
  localparam real FILL_PHASE = 0.333;
  localparam real RESET_NS = 10.0;
  localparam real EDGE_OFFSET = 0.1;
  localparam FACE_BOUND = 32;
  localparam FLAT_TILE = 1;
  localparam FACE_TILE = 2;
  localparam LIMIT_TILE = 3;

  // dut ports
  reg clk;
  reg clk_fill;
  reg rst_n;
  reg rst_fill_n;
  reg ray_valid;
  wire ray_ready;
  reg [127:0] ray_data;
  wire result_valid;
  reg result_ready;
  wire [127:0] result_data;
  reg fill_valid;
  wire fill_ready;
  reg fill_first;
  reg [127:0] fill_data;
  reg scan_en;
  reg [51:0] scan_in;
  wire [51:0] scan_out;

  rcu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_fill(clk_fill),
    .rst_fill_n(rst_fill_n),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_first(fill_first),
    .fill_data(fill_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  reg [31:0] info [0:6*MAX_PHASES];
  reg [47:0] reset_line [0:MAX_PHASES-2];
  reg [143:0] ray_line [0:MAX_RAY_LINES-1];
  reg [147:0] fill_line [0:MAX_FILL_LINES-1];
  reg [127:0] expect_packet [0:MAX_RESULTS-1];
  integer ray_result [0:MAX_RAY_LINES-1];
  integer expect_line [0:MAX_RESULTS-1];
  integer expect_state [0:MAX_RESULTS-1];
  integer expect_cycle [0:MAX_RESULTS-1];
  real surface_t [0:MAX_RAY_LINES-1];
  integer line_tile [0:MAX_RAY_LINES-1];

  integer phases;
  integer ray_base [0:MAX_PHASES-1];
  integer ray_count [0:MAX_PHASES-1];
  integer fill_base [0:MAX_PHASES-1];
  integer fill_count [0:MAX_PHASES-1];
  integer expect_base [0:MAX_PHASES-1];
  integer expect_count [0:MAX_PHASES-1];
  integer sample_count [0:MAX_PHASES-1];
  integer hit_count [0:MAX_PHASES-1];
  integer straddle_count [0:MAX_PHASES-1];

  // run settings
  string test_name;
  real period_ns;
  reg random_gaps;
  integer seed;
  reg reset_core;
  reg reset_fill;
  reg sweep;
  reg reset_offered;

  // stream state
  integer cycle;
  integer ray_phase;
  integer ray_pointer;
  integer ray_end;
  reg ray_run;
  reg ray_abort;
  integer fill_phase;
  integer fill_pointer;
  integer fill_end;
  reg fill_run;
  reg fill_abort;
  integer result_phase;
  reg overlap;
  integer accepted_rays [0:MAX_PHASES-1];
  integer result_total [0:MAX_PHASES-1];
  integer open_low [0:MAX_PHASES-1];
  integer ray_transfers;
  integer fill_transfers;
  integer fill_transfers_seen;
  integer result_transfers;
  integer first_ray_cycle;
  integer last_result_cycle;
  integer last_progress;
  integer stall_left;
  integer stall_limit;
  reg draining;
  reg finished;
  reg run_over;
  integer errors;

  // fill line that times the next reset of the sweep
  integer marker_line;
  reg marker_seen;
  real marker_time;

  // brick cut by the run reset
  integer cut_line;
  integer cut_beats;
  reg cut_open;

  // reset monitors
  reg checks_on;
  integer clk_since_fall;
  integer clk_since_rise;
  reg ray_ready_risen;
  integer fill_since_fall;
  integer fill_since_rise;
  reg fill_ready_risen;
  reg fill_reset_core;
  real core_rise_time;
  reg result_waiting;
  reg [127:0] result_held;

  // reporting
  function automatic void finish_run;
    if (!run_over) begin
      run_over = 1;
      if (errors > 0)
        $display("BENCH FAIL %s: %0d error(s)", test_name, errors);
      else
        $display("BENCH PASS");
      $finish;
    end
  endfunction

  // $finish ends the run only after the current time step, so a fatal error also suspends its process
  task automatic stop_run;
    finish_run();
    #1;
  endtask

  function automatic void fail(input string message);
    if (run_over)
      return;
    errors = errors + 1;
    $display("BENCH FAIL %s: %s (at %0.3f ns, clk cycle %0d)", test_name, message, $realtime, cycle);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic string describe(input [127:0] packet);
    describe = $sformatf("tag=%02h hit=%0d normal_valid=%0d count=%0d t=%05h normal=(%04h %04h %04h) raw=%032h",
                         packet[7:0], packet[8], packet[9], packet[23:16], packet[43:24],
                         packet[63:48], packet[79:64], packet[95:80], packet);
  endfunction

  // case file reading
  integer format_error_line;

  function automatic integer count_lines(input string path, input integer digits);
    integer fd;
    integer code;
    integer lines;
    integer index;
    integer count;
    string text;
    begin
      format_error_line = 0;
      fd = $fopen(path, "r");
      if (fd == 0) begin
        count_lines = -1;
      end else begin
        lines = 0;
        code = $fgets(text, fd);
        while (code > 0) begin
          index = 0;
          while (index < text.len() && (text[index] == " " || text[index] == "\t"))
            index = index + 1;
          if (index + 1 < text.len() && text[index] == "/" && text[index + 1] == "/")
            index = text.len();
          count = 0;
          while (index < text.len() && is_hex(text[index])) begin
            count = count + 1;
            index = index + 1;
          end
          if (count > 0) begin
            lines = lines + 1;
            if (count != digits && format_error_line == 0)
              format_error_line = lines;
          end
          code = $fgets(text, fd);
        end
        $fclose(fd);
        count_lines = lines;
      end
    end
  endfunction

  function automatic bit is_hex(input byte character);
    is_hex = (character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
             (character >= "A" && character <= "F");
  endfunction

  function automatic bit check_file(input string path, input integer digits, input integer lines);
    integer found;
    begin
      check_file = 0;
      found = count_lines(path, digits);
      if (found < 0)
        fail($sformatf("cannot open %s", path));
      else if (format_error_line != 0)
        fail($sformatf("%s data line %0d is not %0d hex digits", path, format_error_line, digits));
      else if (found != lines)
        fail($sformatf("%s has %0d data lines, info.hex gives %0d", path, found, lines));
      else
        check_file = 1;
    end
  endfunction

  // geometry of the face rays
  function automatic integer face_depth(input integer index);
    case (index)
      0: face_depth = 64;
      1: face_depth = 82;
      2: face_depth = 128;
      3: face_depth = 223;
      4: face_depth = 320;
      5: face_depth = 448;
      6: face_depth = 640;
      default: face_depth = 896;
    endcase
  endfunction

  // Path length from the ray start to the plane face_depth(tag mod 8) inside
  // the face that the ray enters through, in 1/256 voxel, or -1 when the ray
  // enters through no face
  function automatic real entry_surface(input [143:0] line, input integer origin_x,
                                        input integer origin_y, input integer origin_z);
    integer axis;
    integer position;
    integer direction;
    integer last;
    integer gap;
    integer speed;
    real entry;
    real best;
    begin
      best = -1.0;
      gap = 0;
      speed = 1;
      for (axis = 0; axis < 3; axis = axis + 1) begin
        position = $signed(line[8 + 22 * axis +: 22]);
        position = position - 256 * ((axis == 0) ? origin_x : ((axis == 1) ? origin_y : origin_z));
        direction = $signed(line[74 + 16 * axis +: 16]);
        last = 256 * ((axis == 2) ? 63 : 127);
        entry = -1.0;
        if (position < 0 && direction > 0)
          entry = -position * 16384.0 / direction;
        else if (position > last && direction < 0)
          entry = (position - last) * 16384.0 / -direction;
        if (entry > best) begin
          best = entry;
          gap = (position < 0) ? -position : position - last;
          speed = (direction < 0) ? -direction : direction;
        end
      end
      entry_surface = (best < 0.0) ? -1.0 : (gap + face_depth(line[7:0] % 8)) * 16384.0 / speed;
    end
  endfunction

  // The tile of the configuration before a ray picks its check: flat
  // fields on FLAT_TILE, face entries on FACE_TILE and the model alone on
  // LIMIT_TILE
  task automatic geometry_lines;
    integer line;
    integer tile;
    integer origin_x;
    integer origin_y;
    integer origin_z;
    integer flat_rays;
    integer face_rays;
    integer limit_rays;
    begin
      tile = -1;
      origin_x = 0;
      origin_y = 0;
      origin_z = 0;
      flat_rays = 0;
      face_rays = 0;
      limit_rays = 0;
      for (line = 0; line < ray_count[0]; line = line + 1) begin
        line_tile[line] = tile;
        if (ray_line[line][127:126] == 2'd1) begin
          tile = ray_line[line][7:0];
          origin_x = $signed(ray_line[line][47:32]);
          origin_y = $signed(ray_line[line][63:48]);
          origin_z = $signed(ray_line[line][79:64]);
        end else if (ray_line[line][127:126] == 2'd0 && tile == FLAT_TILE) begin
          flat_rays = flat_rays + 1;
        end else if (ray_line[line][127:126] == 2'd0 && tile == FACE_TILE) begin
          face_rays = face_rays + 1;
          surface_t[line] = entry_surface(ray_line[line], origin_x, origin_y, origin_z);
          if (surface_t[line] < 0.0)
            fail($sformatf("face ray line %0d enters the window through no face", line));
        end else if (ray_line[line][127:126] == 2'd0 && tile == LIMIT_TILE) begin
          limit_rays = limit_rays + 1;
        end else if (ray_line[line][127:126] == 2'd0) begin
          fail($sformatf("ray line %0d runs on tile %0d, which no part of the run uses", line, tile));
        end
      end
      if (flat_rays == 0 || face_rays == 0 || limit_rays == 0)
        fail($sformatf("%0d flat field rays, %0d face rays and %0d step limit rays, each part needs at least one",
                       flat_rays, face_rays, limit_rays));
    end
  endtask

  task automatic load_cases;
    string folder;
    string path;
    integer info_lines;
    integer phase;
    integer line;
    integer results;
    integer expect_index;
    begin
      folder = {"tests/cases/", test_name, "/"};
      path = {folder, "info.hex"};
      info_lines = count_lines(path, 8);
      if (info_lines < 0) begin
        fail($sformatf("cannot open %s", path));
        stop_run();
      end
      if (info_lines < 7 || info_lines > 1 + 6 * MAX_PHASES || format_error_line != 0) begin
        fail($sformatf("%s is not 1 + 6 x phases values of 8 hex digits", path));
        stop_run();
      end
      $readmemh(path, info, 0, info_lines - 1);
      phases = info[0];
      if (phases < 1 || phases > MAX_PHASES || info_lines != 1 + 6 * phases) begin
        fail($sformatf("%s gives %0d phases in %0d lines", path, phases, info_lines));
        stop_run();
      end
      if (sweep ? phases < 2 : ((phases == 2) != (reset_core || reset_fill) || phases > 2)) begin
        fail($sformatf("run %s expects %s phase(s), %s gives %0d", test_name,
                       sweep ? "at least 2" : ((reset_core || reset_fill) ? "2" : "1"), path, phases));
        stop_run();
      end

      for (phase = 0; phase < phases; phase = phase + 1) begin
        ray_count[phase] = info[1 + 6 * phase];
        fill_count[phase] = info[2 + 6 * phase];
        expect_count[phase] = info[3 + 6 * phase];
        sample_count[phase] = info[4 + 6 * phase];
        hit_count[phase] = info[5 + 6 * phase];
        straddle_count[phase] = info[6 + 6 * phase];
        ray_base[phase] = (phase == 0) ? 0 : ray_base[phase - 1] + ray_count[phase - 1];
        fill_base[phase] = (phase == 0) ? 0 : fill_base[phase - 1] + fill_count[phase - 1];
        expect_base[phase] = (phase == 0) ? 0 : expect_base[phase - 1] + expect_count[phase - 1];
        open_low[phase] = expect_base[phase];
      end
      if (ray_base[phases - 1] + ray_count[phases - 1] > MAX_RAY_LINES ||
          fill_base[phases - 1] + fill_count[phases - 1] > MAX_FILL_LINES ||
          expect_base[phases - 1] + expect_count[phases - 1] > MAX_RESULTS) begin
        fail("the case is larger than the bench arrays");
        stop_run();
      end

      // a sweep keeps its phases back to back in one file per stream, and its reset schedule
      if (sweep) begin
        if (!check_file({folder, "rays.hex"}, 36, ray_base[phases - 1] + ray_count[phases - 1]) ||
            !check_file({folder, "fill.hex"}, 37, fill_base[phases - 1] + fill_count[phases - 1]) ||
            !check_file({folder, "expect.hex"}, 32, expect_base[phases - 1] + expect_count[phases - 1]) ||
            !check_file({folder, "resets.hex"}, 12, phases - 1))
          stop_run();
        $readmemh({folder, "rays.hex"}, ray_line, 0, ray_base[phases - 1] + ray_count[phases - 1] - 1);
        $readmemh({folder, "fill.hex"}, fill_line, 0, fill_base[phases - 1] + fill_count[phases - 1] - 1);
        $readmemh({folder, "expect.hex"}, expect_packet, 0, expect_base[phases - 1] + expect_count[phases - 1] - 1);
        $readmemh({folder, "resets.hex"}, reset_line, 0, phases - 2);
        for (phase = 0; phase < phases - 1; phase = phase + 1)
          if (reset_line[phase][47:32] < 1 || reset_line[phase][47:32] > 3 ||
              reset_line[phase][31:16] >= fill_count[phase])
            fail($sformatf("resets.hex line %0d names no reset or no fill line of phase %0d", phase, phase));
      end

      for (phase = 0; phase < phases; phase = phase + 1) begin
        path = $sformatf("%sp%0d_rays.hex", folder, phase);
        if (!sweep) begin
          if (!check_file(path, 36, ray_count[phase]))
            stop_run();
          if (ray_count[phase] > 0)
            $readmemh(path, ray_line, ray_base[phase], ray_base[phase] + ray_count[phase] - 1);
          path = $sformatf("%sp%0d_fill.hex", folder, phase);
          if (!check_file(path, 37, fill_count[phase]))
            stop_run();
          if (fill_count[phase] > 0)
            $readmemh(path, fill_line, fill_base[phase], fill_base[phase] + fill_count[phase] - 1);
          path = $sformatf("%sp%0d_expect.hex", folder, phase);
          if (!check_file(path, 32, expect_count[phase]))
            stop_run();
          if (expect_count[phase] > 0)
            $readmemh(path, expect_packet, expect_base[phase], expect_base[phase] + expect_count[phase] - 1);
        end

        // pair every ray with its expected result
        results = 0;
        for (line = ray_base[phase]; line < ray_base[phase] + ray_count[phase]; line = line + 1) begin
          ray_result[line] = -1;
          if (ray_line[line][127:126] == 2'd0) begin
            expect_index = expect_base[phase] + results;
            if (results < expect_count[phase]) begin
              ray_result[line] = expect_index;
              expect_line[expect_index] = line;
              expect_state[expect_index] = 0;
              if (expect_packet[expect_index][7:0] != ray_line[line][7:0])
                fail($sformatf("phase %0d ray line %0d has tag %02h but its expected result has tag %02h",
                               phase, line - ray_base[phase], ray_line[line][7:0], expect_packet[expect_index][7:0]));
            end
            results = results + 1;
          end
        end
        if (results != expect_count[phase])
          fail($sformatf("phase %0d has %0d rays but %0d expected results", phase, results, expect_count[phase]));
        for (line = fill_base[phase]; line < fill_base[phase] + fill_count[phase]; line = line + 1)
          if (fill_line[line][131:129] != 3'd0)
            fail($sformatf("phase %0d fill line %0d has nonzero bits 131:129", phase, line - fill_base[phase]));
      end
      if (test_name == "geometry")
        geometry_lines();
      if (errors > 0)
        stop_run();
    end
  endtask

  // result matching
  function automatic integer find_outstanding(input integer phase, input [7:0] tag);
    integer index;
    begin
      find_outstanding = -1;
      for (index = open_low[phase]; index < expect_base[phase] + accepted_rays[phase] && find_outstanding < 0; index = index + 1)
        if (expect_state[index] == 1 && expect_packet[index][7:0] == tag)
          find_outstanding = index;
    end
  endfunction

  // Checks from geometry alone. On the flat tile, tag bits 7:6 give the
  // field: 0 constant over the gather, 1 to 3 changing along x, y or z only.
  function automatic void check_geometry(input integer line, input [127:0] packet);
    integer axis;
    integer group;
    integer t;
    reg [47:0] normal;
    begin
      normal = packet[95:48];
      if (test_name == "geometry" && line_tile[line] == FLAT_TILE) begin
        group = packet[7:6];
        if (!packet[8])
          fail($sformatf("flat field ray line %0d missed: %s", line, describe(packet)));
        else if (group == 0 && (packet[9] || normal != 48'd0))
          fail($sformatf("flat field ray line %0d in a constant field gave a normal: %s", line, describe(packet)));
        else if (group != 0) begin
          axis = group - 1;
          if (!packet[9] || normal[16 * axis +: 16] == 16'd0)
            fail($sformatf("flat field ray line %0d gave no normal along its field's axis: %s", line, describe(packet)));
          for (group = 0; group < 3; group = group + 1)
            if (group != axis && normal[16 * group +: 16] != 16'd0)
              fail($sformatf("flat field ray line %0d gave a normal off its field's axis: %s", line, describe(packet)));
        end
      end else if (test_name == "geometry" && line_tile[line] == FACE_TILE) begin
        t = packet[43:24];
        if (!packet[8])
          fail($sformatf("face ray line %0d missed the surface %0d/256 voxel inside its entry face: %s",
                         line, face_depth(packet[7:0] % 8), describe(packet)));
        else if (t < surface_t[line] - FACE_BOUND || t > surface_t[line] + FACE_BOUND)
          fail($sformatf("face ray line %0d hit at t %0d, the surface is at %0.1f: %s",
                         line, t, surface_t[line], describe(packet)));
      end
    end
  endfunction

  // after a fill reset this phase and the one before can have rays in flight, and their tags are distinct
  task automatic take_result;
    integer phase;
    integer found;
    integer limit;
    begin
      phase = result_phase;
      found = find_outstanding(phase, result_data[7:0]);
      if (found < 0 && overlap) begin
        phase = result_phase - 1;
        found = find_outstanding(phase, result_data[7:0]);
        if (found < 0)
          phase = result_phase;
      end
      limit = expect_base[phase] + accepted_rays[phase];
      result_transfers = result_transfers + 1;
      result_total[phase] = result_total[phase] + 1;
      last_result_cycle = cycle;
      if (found < 0) begin
        fail($sformatf("unexpected result, no ray of phase %0d with tag %02h is outstanding: %s",
                       phase, result_data[7:0], describe(result_data)));
      end else begin
        expect_state[found] = 2;
        check_geometry(expect_line[found] - ray_base[phase], result_data);
        if (result_data !== expect_packet[found])
          fail($sformatf("result mismatch for phase %0d ray line %0d (accepted at cycle %0d)\n    got      %s\n    expected %s",
                         phase, expect_line[found] - ray_base[phase], expect_cycle[found],
                         describe(result_data), describe(expect_packet[found])));
        while (open_low[phase] < limit && expect_state[open_low[phase]] == 2)
          open_low[phase] = open_low[phase] + 1;
      end
    end
  endtask

  task automatic report_stall;
    integer phase;
    integer index;
    integer shown;
    begin
      $display("rcu_tb: no transfer for %0d cycles. Ray stream phase %0d at line %0d of %0d (valid %0d, ready %0d), fill stream phase %0d at line %0d of %0d (valid %0d, ready %0d), results %0d of %0d",
               stall_limit, ray_phase, ray_pointer - ray_base[ray_phase], ray_count[ray_phase], ray_valid, ray_ready,
               fill_phase, fill_pointer - fill_base[fill_phase], fill_count[fill_phase], fill_valid, fill_ready,
               result_total[result_phase], expect_count[result_phase]);
      if (ray_pointer < ray_end)
        $display("rcu_tb: next ray line waits for %0d results", ray_line[ray_pointer][143:128]);
      if (fill_pointer < fill_end)
        $display("rcu_tb: next fill line waits for %0d results", fill_line[fill_pointer][147:132]);
      shown = 0;
      for (phase = 0; phase < phases; phase = phase + 1)
        if (phase == result_phase || (overlap && phase == result_phase - 1))
          for (index = open_low[phase]; index < expect_base[phase] + accepted_rays[phase]; index = index + 1)
            if (expect_state[index] == 1 && shown < 8) begin
              $display("rcu_tb: missing result of phase %0d ray line %0d, tag %02h, accepted at cycle %0d",
                       phase, expect_line[index] - ray_base[phase], expect_packet[index][7:0], expect_cycle[index]);
              shown = shown + 1;
            end
      fail("run stalled: missing results or a stream that never became ready");
      finish_run();
    end
  endtask

  // core clock side: result and ray streams
  always @(posedge clk) begin : core_side
    reg ray_taken;
    integer wait_for;

    cycle = cycle + 1;
    if (!rst_n) begin
      clk_since_fall = clk_since_fall + 1;
      clk_since_rise = 0;
    end else begin
      clk_since_rise = clk_since_rise + 1;
      clk_since_fall = 0;
    end

    // the value that this edge samples, so a ray offered now must not be taken
    if (!rst_n && clk_since_fall >= 3 && ray_ready !== 1'b0)
      fail($sformatf("ray_ready not low at clk edge %0d after rst_n fell", clk_since_fall));

    // result stream
    if (checks_on) begin
      if (result_waiting && rst_n) begin
        if (result_valid !== 1'b1)
          fail("result_valid dropped before result_ready");
        else if (result_data !== result_held)
          fail($sformatf("result_data changed while waiting for result_ready, from %032h to %032h", result_held, result_data));
      end
      if (result_valid && result_ready)
        take_result();
      result_waiting = result_valid && !result_ready && rst_n;
      result_held = result_data;
    end

    // ray stream
    ray_taken = 0;
    if (checks_on && ray_valid && ray_ready) begin
      if (ray_result[ray_pointer] >= 0) begin
        expect_state[ray_result[ray_pointer]] = 1;
        expect_cycle[ray_result[ray_pointer]] = cycle;
        accepted_rays[ray_phase] = accepted_rays[ray_phase] + 1;
        if (first_ray_cycle < 0)
          first_ray_cycle = cycle;
      end
      ray_pointer = ray_pointer + 1;
      ray_transfers = ray_transfers + 1;
      ray_taken = 1;
    end

    if (ray_abort) begin
      ray_valid <= 1'b0;
    end else if (!ray_valid || ray_taken) begin
      wait_for = (ray_pointer < ray_end) ? {16'd0, ray_line[ray_pointer][143:128]} : 0;
      if (ray_run && ray_pointer < ray_end && result_total[ray_phase] >= wait_for &&
          !(random_gaps && $urandom % 3 == 0)) begin
        ray_valid <= 1'b1;
        ray_data <= ray_line[ray_pointer][127:0];
      end else begin
        ray_valid <= 1'b0;
      end
    end

    // result_ready: random gaps and occasional long stalls fill the result queue
    if (!checks_on) begin
      result_ready <= 1'b0;
    end else if (!random_gaps || draining) begin
      result_ready <= 1'b1;
    end else if (stall_left > 0) begin
      stall_left = stall_left - 1;
      result_ready <= 1'b0;
    end else if ($urandom % 64 == 0) begin
      stall_left = 10 + $urandom % 50;
      result_ready <= 1'b0;
    end else begin
      result_ready <= ($urandom % 4 != 0);
    end

    // watchdog
    if (ray_taken || (result_valid && result_ready) || fill_transfers != fill_transfers_seen) begin
      last_progress = cycle;
      fill_transfers_seen = fill_transfers;
    end
    if (checks_on && !finished && !draining && cycle - last_progress > stall_limit)
      report_stall();
    if (cycle > MAX_CYCLES) begin
      fail($sformatf("run not finished after %0d cycles", MAX_CYCLES));
      finish_run();
    end
  end

  // fill clock side
  always @(posedge clk_fill) begin : fill_side
    reg fill_taken;
    integer wait_for;

    if (!rst_n || !rst_fill_n) begin
      fill_since_fall = fill_since_fall + 1;
      fill_since_rise = 0;
      fill_reset_core = fill_reset_core || !rst_n;
    end else begin
      fill_since_rise = fill_since_rise + 1;
      fill_since_fall = 0;
    end

    if ((!rst_n || !rst_fill_n) && fill_since_fall >= 3 && fill_ready !== 1'b0)
      fail($sformatf("fill_ready not low at clk_fill edge %0d after a reset fell", fill_since_fall));

    fill_taken = 0;
    if (checks_on && fill_valid && fill_ready) begin
      if (fill_pointer == marker_line) begin
        marker_seen = 1;
        marker_time = $realtime;
      end
      if (fill_line[fill_pointer][128]) begin
        cut_open = (fill_line[fill_pointer][127:126] == 2'd0);
        cut_beats = 0;
        cut_line = fill_pointer;
      end else if (cut_open) begin
        cut_beats = cut_beats + 1;
      end
      fill_pointer = fill_pointer + 1;
      fill_transfers = fill_transfers + 1;
      fill_taken = 1;
    end

    if (fill_abort) begin
      fill_valid <= 1'b0;
    end else if (!fill_valid || fill_taken) begin
      wait_for = (fill_pointer < fill_end) ? {16'd0, fill_line[fill_pointer][147:132]} : 0;
      if (fill_run && fill_pointer < fill_end && result_total[fill_phase] >= wait_for &&
          !(random_gaps && $urandom % 3 == 0)) begin
        fill_valid <= 1'b1;
        fill_first <= fill_line[fill_pointer][128];
        fill_data <= fill_line[fill_pointer][127:0];
      end else begin
        fill_valid <= 1'b0;
      end
    end
  end

  // core outputs around resets, sampled mid-cycle
  always @(negedge clk) begin : core_monitor
    if (checks_on) begin
      if ($isunknown(ray_ready))
        fail("ray_ready is unknown");
      if ($isunknown(result_valid))
        fail("result_valid is unknown");
      if (result_valid === 1'b1 && $isunknown(result_data))
        fail("result_data is unknown while result_valid is high");
    end
    if (!rst_n) begin
      ray_ready_risen = 0;
      if (clk_since_fall >= 3 && ray_ready !== 1'b0)
        fail($sformatf("ray_ready not low %0d clk edges after rst_n fell", clk_since_fall));
      if (clk_since_fall >= 3 && result_valid !== 1'b0)
        fail($sformatf("result_valid not low %0d clk edges after rst_n fell", clk_since_fall));
    end else if (!ray_ready_risen) begin
      if (ray_ready === 1'b1 && clk_since_rise < CLEAR_MIN)
        fail($sformatf("ray_ready high %0d clk edges after rst_n rose, before the indirection clear can have finished", clk_since_rise));
      if (ray_ready === 1'b1) begin
        ray_ready_risen = 1;
        $display("rcu_tb: ray_ready high %0d clk edges after rst_n rose", clk_since_rise);
      end else if (clk_since_rise >= CLEAR_MAX) begin
        fail($sformatf("ray_ready still low %0d clk edges after rst_n rose", clk_since_rise));
        ray_ready_risen = 1;
      end
    end
  end

  always @(negedge clk_fill) begin : fill_monitor
    real since_rise;

    if (checks_on && $isunknown(fill_ready))
      fail("fill_ready is unknown");
    if (!rst_n || !rst_fill_n) begin
      fill_ready_risen = 0;
      if (fill_since_fall >= 3 && fill_ready !== 1'b0)
        fail($sformatf("fill_ready not low %0d clk_fill edges after a reset fell", fill_since_fall));
    end else if (!fill_ready_risen && fill_reset_core) begin
      // time of the clk_fill edge that launched the value seen now
      since_rise = $realtime - FILL_PERIOD / 2 - core_rise_time;
      if (fill_ready === 1'b1 && since_rise < CLEAR_MIN * period_ns)
        fail($sformatf("fill_ready high %0.2f ns after rst_n rose, before the indirection clear can have finished", since_rise));
      if (fill_ready === 1'b1) begin
        fill_ready_risen = 1;
        fill_reset_core = 0;
        $display("rcu_tb: fill_ready high %0.2f ns after rst_n rose", since_rise);
      end else if (since_rise > CLEAR_MAX * period_ns + 2 * FILL_PERIOD) begin
        fail($sformatf("fill_ready still low %0.2f ns after rst_n rose", since_rise));
        fill_ready_risen = 1;
        fill_reset_core = 0;
      end
    end else if (!fill_ready_risen) begin
      if (fill_since_rise < 3 && fill_ready !== 1'b0)
        fail($sformatf("fill_ready high %0d clk_fill edges after rst_fill_n rose", fill_since_rise));
      if (fill_since_rise >= 3) begin
        if (fill_ready !== 1'b1)
          fail($sformatf("fill_ready still low %0d clk_fill edges after rst_fill_n rose", fill_since_rise));
        fill_ready_risen = 1;
      end
    end
  end

  // phase control
  task automatic start_phase(input integer phase, input bit rays, input bit fill);
    begin
      if (rays) begin
        ray_phase = phase;
        ray_pointer = ray_base[phase];
        ray_end = ray_base[phase] + ray_count[phase];
        ray_abort = 0;
        ray_run = 1;
      end
      if (fill) begin
        fill_phase = phase;
        fill_pointer = fill_base[phase];
        fill_end = fill_base[phase] + fill_count[phase];
        fill_abort = 0;
        fill_run = 1;
      end
      result_phase = phase;
    end
  endtask

  task automatic wait_phase_done(input integer phase);
    begin
      while (ray_pointer < ray_end || fill_pointer < fill_end || result_total[phase] < expect_count[phase])
        @(posedge clk);
      #(EDGE_OFFSET);
    end
  endtask

  // the run reset hits the first brick of phase 0 that is in the middle of its data beats while rays are in flight
  task automatic cut_phase_zero;
    begin
      while (!(cut_open && cut_beats >= CUT_BEATS && cut_beats < BRICK_BEATS && accepted_rays[0] > result_total[0])) begin
        @(posedge clk);
        if (fill_pointer == fill_end && ray_pointer == ray_end && result_total[0] == expect_count[0]) begin
          fail("phase 0 ended without a brick in the middle of its data beats while rays were in flight");
          stop_run();
        end
      end
      $display("rcu_tb: reset after %0d data beats of the brick at phase 0 fill line %0d, %0d rays in flight",
               cut_beats, cut_line - fill_base[0], accepted_rays[0] - result_total[0]);
    end
  endtask

  // reset_both resets just after a clk edge that leaves a ray and a data
  // beat of an open brick offered to ready ports, with rays in flight
  task automatic find_offered_edge;
    reg found;
    begin
      found = 0;
      while (!found) begin
        @(posedge clk);
        #(EDGE_OFFSET);
        found = ray_valid === 1'b1 && ray_ready === 1'b1 && fill_valid === 1'b1 && fill_ready === 1'b1 &&
                accepted_rays[0] > result_total[0] && accepted_rays[0] - result_total[0] < RAYS - 4 &&
                cut_open && cut_beats >= CUT_BEATS && cut_beats < BRICK_BEATS;
        if (!found && fill_pointer == fill_end && ray_pointer == ray_end) begin
          fail("phase 0 ended without a ray and a brick data beat offered to ready ports while rays were in flight");
          stop_run();
        end
      end
      $display("rcu_tb: reset with a ray and data beat %0d of the brick at phase 0 fill line %0d offered, %0d rays in flight",
               cut_beats + 1, cut_line - fill_base[0], accepted_rays[0] - result_total[0]);
    end
  endtask

  task automatic run_core_reset(input integer phase, input bit both, input bit hold);
    real fall_time;
    begin
      rst_n = 0;
      if (both)
        rst_fill_n = 0;
      fall_time = $realtime;

      // hold both offers past the third edge of each clock, where the ports must refuse them
      if (hold) begin
        fork
          begin
            repeat (4) @(posedge clk);
            ray_abort = 1;
          end
          begin
            repeat (4) @(posedge clk_fill);
            fill_abort = 1;
          end
        join
        #(fall_time + RESET_NS - $realtime);
      end else begin
        ray_abort = 1;
        fill_abort = 1;
        #(RESET_NS);
      end
      cut_open = 0;
      overlap = 0;
      start_phase(phase + 1, 1, 1);
      rst_n = 1;
      rst_fill_n = 1;
      core_rise_time = $realtime;
    end
  endtask

  task automatic run_fill_reset(input integer phase);
    integer rays_before;
    integer results_before;
    begin
      rst_fill_n = 0;
      fill_abort = 1;
      rays_before = ray_transfers;
      results_before = result_transfers;
      #(RESET_NS);
      rst_fill_n = 1;
      cut_open = 0;
      $display("rcu_tb: %0d ray packets and %0d results taken while rst_fill_n was low",
               ray_transfers - rays_before, result_transfers - results_before);

      // rays and results of this phase carry on, so the ray stream turns to the next phase after its last line
      overlap = 1;
      start_phase(phase + 1, 0, 1);
      while (ray_pointer < ray_end)
        @(posedge clk);
      #(EDGE_OFFSET);
      start_phase(phase + 1, 1, 0);
    end
  endtask

  // Each reset of the sweep starts a fixed time after the transfer of a
  // chosen fill line of the phase before it
  task automatic run_sweep;
    integer phase;
    integer kind;
    real delay;
    string reset_name;
    begin
      for (phase = 0; phase < phases - 1; phase = phase + 1) begin
        kind = reset_line[phase][47:32];
        reset_name = (kind == 1) ? "rst_n" : ((kind == 2) ? "rst_fill_n" : "both resets");
        while (!marker_seen) begin
          @(posedge clk_fill or posedge marker_seen);
          if (fill_pointer == fill_end && !marker_seen) begin
            fail($sformatf("phase %0d ended its fill stream without the line that times its reset", phase));
            stop_run();
          end
        end
        delay = marker_time + EDGE_OFFSET + reset_line[phase][15:0] / 1000.0 - $realtime;
        if (delay < -0.001)
          fail($sformatf("reset %0d starts %0.3f ns later than its schedule", phase, -delay));
        else if (delay > 0.0)
          #(delay);
        if (overlap && result_total[phase - 1] != expect_count[phase - 1])
          fail($sformatf("%0d results of phase %0d missing at the next reset",
                         expect_count[phase - 1] - result_total[phase - 1], phase - 1));
        overlap = 0;
        $display("rcu_tb: reset %0d (%s) %0.3f ns after the transfer of phase %0d fill line %0d, %0d rays in flight",
                 phase, reset_name, $realtime - marker_time,
                 phase, reset_line[phase][31:16], accepted_rays[phase] - result_total[phase]);
        if (phase + 1 < phases - 1) begin
          marker_seen = 0;
          marker_line = fill_base[phase + 1] + reset_line[phase + 1][31:16];
        end
        if (kind == 2)
          run_fill_reset(phase);
        else
          run_core_reset(phase, kind == 3, 0);
      end
      wait_phase_done(phases - 1);
      if (overlap)
        while (result_total[phases - 2] < expect_count[phases - 2])
          @(posedge clk);
    end
  endtask

  // clocks
  initial begin : sequencer
    real throughput;
    integer index;

    // bench state first, since a gate-level run starts it from random values
    checks_on = 0;
    run_over = 0;
    errors = 0;
    cycle = 0;
    finished = 0;
    draining = 0;
    ray_run = 0;
    ray_abort = 0;
    fill_run = 0;
    fill_abort = 0;
    ray_phase = 0;
    ray_pointer = 0;
    ray_end = 0;
    fill_phase = 0;
    fill_pointer = 0;
    fill_end = 0;
    result_phase = 0;
    overlap = 0;
    for (index = 0; index < MAX_PHASES; index = index + 1) begin
      accepted_rays[index] = 0;
      result_total[index] = 0;
      open_low[index] = 0;
      ray_base[index] = 0;
      ray_count[index] = 0;
      fill_base[index] = 0;
      fill_count[index] = 0;
      expect_base[index] = 0;
      expect_count[index] = 0;
    end
    ray_transfers = 0;
    fill_transfers = 0;
    fill_transfers_seen = 0;
    result_transfers = 0;
    first_ray_cycle = -1;
    last_result_cycle = -1;
    last_progress = 0;
    stall_left = 0;
    stall_limit = STALL_LIMIT;
    marker_line = -1;
    marker_seen = 0;
    marker_time = 0.0;
    cut_line = -1;
    cut_beats = 0;
    cut_open = 0;
    clk_since_fall = 0;
    clk_since_rise = 0;
    ray_ready_risen = 0;
    fill_since_fall = 0;
    fill_since_rise = 0;
    fill_ready_risen = 0;
    fill_reset_core = 1;
    core_rise_time = 0.0;
    result_waiting = 0;
    result_held = 128'd0;
    test_name = "";

    // ports
    rst_n = 0;
    rst_fill_n = 0;
    ray_valid = 0;
    ray_data = 128'd0;
    result_ready = 0;
    fill_valid = 0;
    fill_first = 0;
    fill_data = 128'd0;
    scan_en = 0;
    scan_in = 52'd0;
    clk = 0;
    clk_fill = 0;

    // run settings
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=<run> given");
      stop_run();
    end
    period_ns = 1.04;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("rcu_tb: no +period_ns given, clk runs at %0.3f ns", period_ns);
    random_gaps = (test_name == "backpressure");
    reset_offered = (test_name == "reset_both");
    reset_core = (test_name == "reset_core" || reset_offered);
    reset_fill = (test_name == "reset_fill" || reset_offered);
    sweep = (test_name == "reset_sweep");
    // the sweep's rays take at most 20 samples, so a shorter watchdog ends a hung mutant sooner
    stall_limit = sweep ? SWEEP_STALL_LIMIT : STALL_LIMIT;
    if (test_name != "workload" && test_name != "backpressure" && test_name != "config" &&
        test_name != "fill_traffic" && test_name != "reset_core" && test_name != "reset_fill" &&
        test_name != "reset_both" && test_name != "straddle" && test_name != "faces" &&
        test_name != "reset_sweep" && test_name != "geometry") begin
      fail("unknown run name");
      stop_run();
    end
    seed = SEED;
    index = $urandom(seed);
    load_cases();

    fork
      forever #(period_ns / 2) clk = ~clk;
      begin
        #(FILL_PHASE);
        forever #(FILL_PERIOD / 2) clk_fill = ~clk_fill;
      end
    join_none

    // power-on reset of both domains, at least eight periods of a slowed clk
    #((2 * RESET_NS > 10 * period_ns ? 2 * RESET_NS : 10 * period_ns) + 0.3);
    rst_n = 1;
    rst_fill_n = 1;
    core_rise_time = $realtime;
    checks_on = 1;
    last_progress = cycle;
    if (sweep)
      marker_line = fill_base[0] + reset_line[0][31:16];
    start_phase(0, 1, 1);

    if (sweep) begin
      run_sweep();
    end else if (phases == 1) begin
      wait_phase_done(0);
    end else begin
      if (reset_offered) begin
        find_offered_edge();
        run_core_reset(0, 1, 1);
      end else if (reset_core) begin
        cut_phase_zero();
        @(posedge clk);
        #(EDGE_OFFSET);
        run_core_reset(0, reset_fill, 0);
      end else begin
        cut_phase_zero();
        @(posedge clk_fill);
        #(EDGE_OFFSET);
        run_fill_reset(0);
      end
      wait_phase_done(1);
      if (reset_fill && !reset_core)
        while (result_total[0] < expect_count[0])
          @(posedge clk);
    end

    // nothing may follow the last expected result
    draining = 1;
    repeat (DRAIN_CYCLES) @(posedge clk);
    finished = 1;

    $display("rcu_tb %s: %0d ray packets, %0d fill beats and %0d results taken in %0d cycles",
             test_name, ray_transfers, fill_transfers, result_transfers, cycle);
    if (test_name == "workload" && (first_ray_cycle < 0 || last_result_cycle <= first_ray_cycle)) begin
      fail("no ray and result to time the workload by");
    end else if (test_name == "workload") begin
      throughput = 100.0 * (sample_count[0] + 4 * hit_count[0] + straddle_count[0]) /
                   (last_result_cycle - first_ray_cycle) * 18 / RAYS;
      $display("rcu_tb: S=%0d H=%0d X=%0d from cycle %0d to cycle %0d", sample_count[0], hit_count[0],
               straddle_count[0], first_ray_cycle, last_result_cycle);
      $display("FIGURE throughput_pct %0.2f", throughput);
      $display("FIGURE cycles %0d", last_result_cycle - first_ray_cycle);
    end
    finish_run();
  end

endmodule
