// Configuration ring agent: frames in, every flit checked one ring cycle later

  localparam int RING_EXIT_CYCLES = 8;

  typedef struct {
    bit [7:0] header;
    bit [7:0] data;
    bit       lone;
    int       at;
    int       id;
  } frame_t;

  typedef struct {
    int       due;
    bit [7:0] value;
    bit       capture;
    int       id;
  } ring_expect_t;

  int           ring_cycle = 0;
  frame_t       ring_frames [$];
  ring_expect_t ring_expect [$];
  bit [7:0]     ring_response [int];
  bit           ring_answered [int];
  bit           ring_lost [int];
  int           ring_frame_next = 0;
  frame_t       ring_current;
  bit           ring_sending_data = 1'b0;

  bit ring_reset_active = 1'b1;
  int ring_reset_request = 0;
  int ring_reset_length = 0;
  int ring_assert_cycle = 0;
  int ring_release_cycle = -100;
  realtime ring_release_time = 0;
  bit ring_gap = 1'b0;
  int ring_resets_done = 0;

  // Flits seen while a probe frame is out, whose fate is measured rather than expected
  typedef struct {
    int       ring_cycle;
    bit [7:0] data;
  } ring_flit_t;

  int         ring_probe_from = -1;
  int         ring_probe_until = -1;
  ring_flit_t ring_probe_log [$];

  function automatic void ring_drop_all();
    foreach (ring_expect[i])
      if (ring_expect[i].id >= 0) begin
        ring_lost[ring_expect[i].id] = 1'b1;
        ring_answered[ring_expect[i].id] = 1'b1;
      end
    ring_expect.delete();
    foreach (ring_frames[i]) begin
      ring_lost[ring_frames[i].id] = 1'b1;
      ring_answered[ring_frames[i].id] = 1'b1;
    end
    ring_frames.delete();
    ring_sending_data = 1'b0;
  endfunction

  function automatic void ring_expect_flit(input bit [7:0] value, input bit capture, input int id);
    ring_expect_t item;
    item = '{due: ring_cycle + 1, value: value, capture: capture, id: id};
    ring_expect.push_back(item);
  endfunction

  // Drive a tenth of the ring period after the rising edge
  task automatic ring_drive();
    if (ring_reset_request > 0 && !ring_reset_active) begin
      ring_rst_n = 1'b0;
      ring_reset_active = 1'b1;
      ring_reset_length = ring_reset_request;
      ring_reset_request = 0;
      ring_assert_cycle = ring_cycle;
      ring_assert_time = $realtime;
      ring_resets_started++;
      ring_drop_all();
      ring_mode_value = 0;
      ring_mode_written = 1'b0;
      clear_read_value = 1'b0;
      clear_read_known = 1'b1;
      shadow_mode = 0;
      shadow_valid = 1'b0;
    end else if (ring_reset_active && ring_reset_length > 0 && ring_cycle - ring_assert_cycle >= ring_reset_length) begin
      ring_rst_n = 1'b1;
      ring_reset_active = 1'b0;
      ring_reset_length = 0;
      ring_release_cycle = ring_cycle;
      ring_release_time = $realtime;
      ring_resets_done++;
    end

    if (ring_reset_active) begin
      ring_in_valid = 1'b0;
      ring_sending_data = 1'b0;
    end else if (ring_sending_data) begin
      bit [3:0] hop;
      hop = ring_current.header[6:3];
      ring_in_valid = 1'b1;
      ring_in_data = ring_current.data;
      if (ring_current.at < 0)
        ring_expect_flit(ring_current.data, hop == 0 && !ring_current.header[7], ring_current.id);
      ring_sending_data = 1'b0;
    end else if (ring_frames.size() > 0 && !ring_gap && ring_frame_due(ring_frames[0])) begin
      bit [3:0] hop;
      ring_current = ring_frames.pop_front();
      hop = ring_current.header[6:3];
      ring_in_valid = 1'b1;
      ring_in_data = ring_current.header;
      if (ring_current.at < 0)
        ring_expect_flit({ring_current.header[7], hop - 4'd1, ring_current.header[2:0]}, 1'b0,
                         ring_current.lone ? ring_current.id : -1);
      else
        ring_answered[ring_current.id] = 1'b1;
      ring_sending_data = !ring_current.lone;
      ring_gap = ring_current.lone;
    end else begin
      ring_gap = 1'b0;
      ring_in_valid = 1'b0;
      ring_in_data = 8'(rand32());
    end
  endtask

  // A probe frame goes in its own ring cycle, every other one after the node's exit time.
  function automatic bit ring_frame_due(input frame_t frame);
    if (frame.at >= 0) begin
      if (ring_cycle > frame.at)
        fail($sformatf("ring probe due in ring cycle %0d missed", frame.at));
      return ring_cycle >= frame.at;
    end
    return ring_cycle >= ring_release_cycle + RING_EXIT_CYCLES;
  endfunction

  // Every flit leaves one ring cycle after it entered, nothing else leaves.
  task automatic ring_monitor();
    if (ring_reset_active) begin
      if (ring_cycle >= ring_assert_cycle + 3 && ring_out_valid !== 1'b0)
        fail("ring_out_valid not low during ring reset");
      return;
    end
    if (ring_cycle < ring_assert_cycle + 3)
      return;
    if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid unknown");
      return;
    end
    if (ring_cycle >= ring_probe_from && ring_cycle <= ring_probe_until) begin
      if (ring_out_valid === 1'b1)
        ring_probe_log.push_back('{ring_cycle: ring_cycle, data: ring_out_data});
      else if (ring_out_data !== 8'h00)
        fail($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));
      return;
    end
    while (ring_expect.size() > 0 && ring_expect[0].due < ring_cycle) begin
      fail($sformatf("ring flit %h due in ring cycle %0d did not leave", ring_expect[0].value, ring_expect[0].due));
      void'(ring_expect.pop_front());
    end
    if (ring_expect.size() > 0 && ring_expect[0].due == ring_cycle) begin
      ring_expect_t item;
      item = ring_expect.pop_front();
      if (ring_out_valid !== 1'b1)
        fail($sformatf("ring flit %h missing at ring_out", item.value));
      else if (item.capture) begin
        if ($isunknown(ring_out_data))
          fail("ring read data unknown");
        ring_response[item.id] = ring_out_data;
      end else if (ring_out_data !== item.value)
        fail($sformatf("ring_out %h, expected %h", ring_out_data, item.value));
      if (item.id >= 0)
        ring_answered[item.id] = 1'b1;
    end else if (ring_out_valid !== 1'b0)
      fail($sformatf("unexpected ring_out flit %h", ring_out_data));
    if (ring_out_valid === 1'b0 && ring_out_data !== 8'h00)
      fail($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));
  endtask

  initial begin
    forever begin
      @(posedge ring_clk);
      ring_cycle++;
      #1.0;
      ring_drive();
      @(negedge ring_clk);
      ring_monitor();
    end
  end

  // Frames
  function automatic int ring_send(input bit [7:0] header, input bit [7:0] data);
    frame_t frame;
    frame = '{header: header, data: data, lone: 1'b0, at: -1, id: ring_frame_next};
    ring_answered[ring_frame_next] = 1'b0;
    ring_lost[ring_frame_next] = 1'b0;
    ring_frame_next++;
    ring_frames.push_back(frame);
    return frame.id;
  endfunction

  // A header with no data flit after it
  function automatic int ring_send_lone(input bit [7:0] header);
    int id;
    id = ring_send(header, 8'h00);
    ring_frames[ring_frames.size() - 1].lone = 1'b1;
    return id;
  endfunction

  task automatic ring_wait(input int id);
    int start;
    start = ring_cycle;
    while (!ring_answered[id] && ring_cycle - start < 200)
      @(posedge ring_clk);
    if (!ring_answered[id])
      fail($sformatf("ring frame %0d never answered", id));
  endtask

  // A read's data flit is replaced, so its outgoing value is arbitrary: 8'h78 would pass as a foreign header.
  task automatic ring_read(input int addr, output bit [7:0] value);
    int id;
    id = ring_send({1'b0, 4'd0, 3'(addr)}, 8'h78);
    ring_wait(id);
    value = ring_response.exists(id) ? ring_response[id] : 8'hxx;
  endtask

  // CLEAR reads 1 from a clear's write until its commit is acknowledged, which only a settled commit settles.
  function automatic void note_ring_write(input int addr, input bit [7:0] value);
    if (addr == REG_MODE) begin
      ring_mode_value = value[1:0];
      ring_mode_written = 1'b1;
      shadow_mode = value[1:0];
      shadow_valid = 1'b1;
    end
    if (addr == REG_CLEAR && value[0]) begin
      clear_read_value = 1'b1;
      clear_read_known = 1'b0;
    end
  endfunction

  function automatic int ring_post_write(input int addr, input bit [7:0] value);
    note_ring_write(addr, value);
    return ring_send({1'b1, 4'd0, 3'(addr)}, value);
  endfunction

  task automatic ring_write(input int addr, input bit [7:0] value);
    ring_wait(ring_post_write(addr, value));
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Ring reset of a given length in ring cycles, then the node's exit time
  task automatic ring_reset_release(input int length);
    int done;
    done = ring_resets_done;
    ring_reset_request = length;
    while (ring_resets_done == done)
      @(posedge ring_clk);
  endtask

  task automatic ring_reset(input int length);
    ring_reset_release(length);
    ring_cycles(RING_EXIT_CYCLES);
  endtask

  // A MODE read whose header goes in ring cycle release + offset, the release cycle being the first
  // with ring_rst_n high. Its data flit would pass as a foreign header, so a node still asleep at the
  // header forwards it with count 14 and changes nothing.
  task automatic ring_probe_after_reset(input int offset, output bit taken);
    frame_t frame;
    bit [7:0] expected;
    ring_reset_release(RING_RESET_MIN);
    frame = '{header: {1'b0, 4'd0, 3'(REG_MODE)}, data: 8'h7a, lone: 1'b0, at: ring_release_cycle + offset,
              id: ring_frame_next};
    ring_answered[ring_frame_next] = 1'b0;
    ring_lost[ring_frame_next] = 1'b0;
    ring_frame_next++;
    ring_probe_log.delete();
    ring_probe_from = frame.at + 1;
    ring_probe_until = frame.at + 4;
    ring_frames.push_back(frame);
    while (ring_cycle <= ring_probe_until + 1)
      @(posedge ring_clk);
    ring_probe_from = -1;
    ring_probe_until = -1;

    expected = {ring_mode_written, 5'd0, 2'(ring_mode_value)};
    taken = ring_probe_log.size() == 2 && ring_probe_log[0].ring_cycle == frame.at + 1 &&
            ring_probe_log[0].data == 8'h78 && ring_probe_log[1].ring_cycle == frame.at + 2;
    if (taken && ring_probe_log[1].data !== expected)
      fail($sformatf("MODE read in ring cycle %0d after the release gives %h, expected %h", offset + 1,
                     ring_probe_log[1].data, expected));
    foreach (ring_probe_log[i])
      $display("probe at ring cycle %0d after the release: flit %h out in ring cycle %0d", offset + 1,
               ring_probe_log[i].data, ring_probe_log[i].ring_cycle - ring_release_cycle + 1);
    ring_cycles(RING_EXIT_CYCLES);
  endtask

  // STATUS: [3:0] seq_error, [4] busy, [5] configured
  task automatic read_status(output bit [7:0] value);
    ring_read(REG_STATUS, value);
  endtask

  // Until the core has applied every configuration write: configured and not busy
  task automatic wait_commit(input string what);
    bit [7:0] status;
    int tries;
    ring_cycles(12);
    tries = 0;
    read_status(status);
    while ((status[4] || !status[5]) && tries < 60) begin
      tries++;
      read_status(status);
    end
    if (status[4] || !status[5])
      fail($sformatf("%s: configuration not applied, STATUS %h", what, status));
    ring_cycles(4);
    clear_read_value = 1'b0;
    clear_read_known = 1'b1;
  endtask

  // Every register against the reference state
  task automatic check_registers(input string what, input bit idle);
    bit [7:0] value;
    bit [7:0] expected;

    ring_read(REG_MODE, value);
    expected = {ring_mode_written, 5'd0, 2'(ring_mode_value)};
    if (value !== expected)
      fail($sformatf("%s: MODE reads %h, expected %h", what, value, expected));

    ring_read(REG_CLEAR, value);
    if (value[7:1] !== 7'd0 || (clear_read_known && value[0] !== clear_read_value))
      fail($sformatf("%s: CLEAR reads %h, expected %h", what, value, {7'd0, clear_read_value}));

    ring_read(REG_STATUS, value);
    if (value[3:0] !== seq_error_expected || value[7:6] !== 2'b00)
      fail($sformatf("%s: STATUS reads %h, seq_error expected %h", what, value, seq_error_expected));
    if (idle && value[5:4] !== 2'b10)
      fail($sformatf("%s: STATUS reads %h, expected configured and not busy", what, value));

    ring_read(REG_TAGS, value);
    if ((value[3:0] & ~dup_free) !== (dup_expected & ~dup_free) ||
        (value[7:4] & ~mismatch_free) !== (mismatch_expected & ~mismatch_free))
      fail($sformatf("%s: TAGS reads %h, expected %h", what, value, {mismatch_expected, dup_expected}));
  endtask

  // The first port credit after a reset comes within 8 ring cycles of the later release.
  task automatic check_first_grant(input string what);
    realtime later;
    later = (ring_release_time > core_release_time) ? ring_release_time : core_release_time;
    if (!first_credit_seen)
      fail($sformatf("%s: no port credit since the reset", what));
    else if (first_credit_time - later > 80.0)
      fail($sformatf("%s: first port credit %0.1f ns after the later reset release, limit 80 ns", what,
                     first_credit_time - later));
  endtask
