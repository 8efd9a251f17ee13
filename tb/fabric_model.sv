module fabric_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [47:0]  req_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [255:0] rsp_data
);
  import warp_bench_pkg::*;

  localparam int DEPTH = 64;
  localparam int BEAT_LIMIT = 256;
  localparam int TAG_LIMIT = 32;
  localparam int RETURN_LIMIT = 768;

  // SETTINGS
  int latency = 100;
  int jitter = 16;
  int ready_percent = 100;
  int gap_percent = 5;
  logic [31:0] random_state = 32'h1234_5679;
  bit pace = 1'b0;
  longint hold_until = 0;

  // SLOW TILES, BY ADDRESS
  localparam int SLOW_TILES = 16;
  longint slow_address [SLOW_TILES];
  int slow_latency [SLOW_TILES];
  longint slow_done [SLOW_TILES];
  real slow_done_time [SLOW_TILES];
  int slow_count = 0;

  // REQUEST QUEUE
  int queue_image [DEPTH];
  int queue_tile_x [DEPTH];
  int queue_tile_y [DEPTH];
  int queue_beats [DEPTH];
  longint queue_accepted [DEPTH];
  int queue_slow [DEPTH];
  longint queue_due [DEPTH];
  bit queue_old [DEPTH];
  int head = 0;
  int tail = 0;
  int count = 0;
  int beat = 0;
  int outstanding = 0;
  int outstanding_tags = 0;
  int old_requests = 0;
  bit holding = 1'b0;
  longint queue_end = 0;
  longint offer_due = 0;
  longint ready_cycles = 0;

  // STATISTICS
  longint cycle = 0;
  longint requests = 0;
  longint beats_returned = 0;
  longint beats_discarded = 0;
  int peak_beats = 0;
  int peak_tags = 0;
  longint slowest = 0;
  longint reset_cycle = -1000;

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_data = '0;
  end

  function automatic void configure(int new_latency, int new_jitter, int new_ready_percent, int new_gap_percent, logic [31:0] seed);
    latency = new_latency;
    jitter = new_jitter;
    ready_percent = new_ready_percent;
    gap_percent = new_gap_percent;
    random_state = seed | 32'h1;
  endfunction

  // The fabric returns each slow tile after its own latency, without jitter. Tiles behind it in request order
  // wait for it, so with pacing on the model takes a request only when its last beat can still come within
  // 768 cycles.
  function automatic void add_slow(longint address, int cycles);
    if (slow_count == SLOW_TILES)
      fail("more than 16 slow tiles");
    slow_address[slow_count] = address;
    slow_latency[slow_count] = cycles;
    slow_done[slow_count] = 0;
    slow_count++;
  endfunction

  function automatic void clear_slow();
    slow_count = 0;
  endfunction

  function automatic int find_slow(longint address);
    for (int index = 0; index < slow_count; index++)
      if (slow_address[index] == address)
        return index;
    return -1;
  endfunction

  function automatic void hold_requests(int cycles);
    hold_until = cycle + longint'(cycles);
  endfunction

  function automatic bit idle();
    return count == 0;
  endfunction

  function automatic void report();
    $display("fabric: %0d requests, %0d beats returned, %0d beats of reads from before a reset, peak %0d beats and %0d tags outstanding, slowest tile %0d cycles",
             requests, beats_returned, beats_discarded, peak_beats, peak_tags, slowest);
  endfunction

  // Reads in flight stay in flight through a reset, so that the spine must drain them.
  always @(negedge rst_n) begin
    reset_cycle = cycle;
    for (int index = 0; index < DEPTH; index++)
      queue_old[index] = 1'b1;
    old_requests = count;
    outstanding = 0;
    outstanding_tags = 0;
  end

  function automatic void accept(logic [47:0] data);
    longint address;
    int image;
    int beats;
    longint offset;
    int tile;
    int eye;
    bit old;
    address = longint'(data[39:0]);
    beats = int'(data[45:40]) + 1;
    old = cycle - reset_cycle < 8;
    if (data[47:46] != 2'b00)
      fail($sformatf("fab_req_data %h has bits 47:46 set", data));
    if (address % 32 != 0)
      fail($sformatf("tile address %h is not a multiple of 32", address));
    if (entries != 0 && beats != tile_beats)
      fail($sformatf("request for %0d beats, CONFIG gives %0d", beats, tile_beats));
    if (!old && !frame_running)
      fail($sformatf("tile request %h while no frame runs", address));
    if (!old && old_requests != 0)
      fail($sformatf("tile request %h meets %0d reads from before the reset", address, old_requests));
    image = find_image(address);
    if (image < 0)
      fail($sformatf("tile address %h lies in no source buffer", address));
    eye = image == frame_image[0] ? 0 : image == frame_image[1] ? 1 : -1;
    if (!old && eye < 0)
      fail($sformatf("tile address %h lies in buffer %0d, the frame reads %0d and %0d", address, image, frame_image[0], frame_image[1]));
    offset = address - image_base[image];
    if (offset % (256 * beats / 8) != 0)
      fail($sformatf("tile address %h is not on a tile of buffer %0d", address, image));
    tile = int'(offset / (256 * beats / 8));
    if (!old && eye >= 0)
      walk_check(eye, tile % (360 * 8 / beats), tile / (360 * 8 / beats));
    if (count == DEPTH)
      fail("the fabric model holds 64 requests");
    queue_image[tail] = image;
    queue_tile_x[tail] = tile % (360 * 8 / beats);
    queue_tile_y[tail] = tile / (360 * 8 / beats);
    queue_beats[tail] = beats;
    queue_accepted[tail] = ready_cycles;
    queue_slow[tail] = old ? -1 : find_slow(address);
    if (pace)
      queue_due[tail] = offer_due;
    else if (queue_slow[tail] >= 0)
      queue_due[tail] = cycle + longint'(slow_latency[queue_slow[tail]]);
    else
      queue_due[tail] = cycle + longint'(random_range(random_state, latency - jitter, latency + jitter));
    queue_end = (queue_due[tail] > queue_end ? queue_due[tail] : queue_end) + longint'(beats);
    queue_old[tail] = old;
    tail = (tail + 1) % DEPTH;
    count++;
    requests++;
    if (old) begin
      old_requests++;
    end else begin
      outstanding += beats;
      outstanding_tags++;
      if (outstanding > BEAT_LIMIT)
        fail($sformatf("%0d beats outstanding, more than 256", outstanding));
      if (outstanding_tags > TAG_LIMIT)
        fail($sformatf("%0d tiles outstanding, more than the 32 tags", outstanding_tags));
      peak_beats = outstanding > peak_beats ? outstanding : peak_beats;
      peak_tags = outstanding_tags > peak_tags ? outstanding_tags : peak_tags;
    end
  endfunction

  function automatic void retire_beat();
    longint taken;
    taken = ready_cycles - queue_accepted[head];
    if (taken > RETURN_LIMIT)
      fail($sformatf("fabric model returned a beat %0d ready cycles after its request%s", taken, queue_old[head] ? ", from before a reset" : ""));
    if (queue_old[head]) begin
      beats_discarded++;
    end else begin
      outstanding--;
      beats_returned++;
    end
    beat++;
    if (beat == queue_beats[head]) begin
      slowest = taken > slowest ? taken : slowest;
      if (queue_slow[head] >= 0) begin
        slow_done[queue_slow[head]] = cycle;
        slow_done_time[queue_slow[head]] = $realtime;
      end
      if (queue_old[head])
        old_requests--;
      else
        outstanding_tags--;
      beat = 0;
      head = (head + 1) % DEPTH;
      count--;
    end
  endfunction

  function automatic bit offer(logic [47:0] data);
    int index;
    longint start;
    index = find_slow(longint'(data[39:0]));
    if (index >= 0)
      offer_due = cycle + longint'(slow_latency[index]);
    else
      offer_due = cycle + longint'(random_range(random_state, latency - jitter, latency + jitter));
    start = offer_due > queue_end ? offer_due : queue_end;
    return start + longint'(data[45:40]) + 1 - cycle <= longint'(RETURN_LIMIT - 16);
  endfunction

  // The model drives and samples at the falling edge, where the design's outputs are settled, and works out
  // the transfers of the coming rising edge from what both sides then show.
  always @(negedge clk) begin
    cycle++;
    if (rsp_ready)
      ready_cycles++;

    // beat and request readiness for the coming edge
    if (!holding) begin
      if (count > 0 && cycle >= queue_due[head] && random_range(random_state, 1, 100) > gap_percent) begin
        rsp_valid = 1'b1;
        rsp_data = beat_data(queue_image[head], queue_tile_x[head], queue_tile_y[head], beat);
      end else begin
        rsp_valid = 1'b0;
        rsp_data = '0;
      end
    end
    req_ready = rst_n && random_range(random_state, 1, 100) <= ready_percent && cycle >= hold_until;
    if (pace && req_valid && req_ready)
      req_ready = offer(req_data);

    // transfers at the coming edge
    holding = rsp_valid && !rsp_ready;
    if (rsp_valid && rsp_ready)
      retire_beat();
    if (req_valid && req_ready)
      accept(req_data);
  end

endmodule
