// Canceller top-level testbench

module tormentil_tb;

  import tormentil_model_pkg::*;
  import tormentil_tb_pkg::*;

  localparam int MAX_BLOCKS = 64;
  localparam int MAX_ERRORS = 30;

  localparam bit [11:0] ADDR_ID     = 12'h000;
  localparam bit [11:0] ADDR_CTRL   = 12'h004;
  localparam bit [11:0] ADDR_MU     = 12'h008;
  localparam bit [11:0] ADDR_ALPHA  = 12'h00C;
  localparam bit [11:0] ADDR_DELTA  = 12'h010;
  localparam bit [11:0] ADDR_STATUS = 12'h020;
  localparam bit [11:0] ADDR_BLOCKS = 12'h024;
  localparam bit [11:0] ADDR_STALLS = 12'h028;

  localparam bit [31:0] ID_VALUE     = 32'h544F5231;
  localparam bit [31:0] IDCODE_VALUE = 32'h17AE1001;

  localparam bit [3:0] IR_IDCODE       = 4'h1;
  localparam bit [3:0] IR_MBIST_CTRL   = 4'h8;
  localparam bit [3:0] IR_MBIST_STATUS = 4'h9;
  localparam bit [3:0] IR_BYPASS       = 4'hF;

  localparam bit [31:0] STATUS_READY     = 32'h1;
  localparam bit [31:0] STATUS_HOLD      = 32'h2;
  localparam bit [31:0] STATUS_BIST_DONE = 32'h4;

  // Hold check from START update
  localparam int HOLD_CYCLES = 64;

  // Longest time between two blocks of one link, at back-to-back input
  localparam int BLOCK_LIMIT = 3200;

  // Clear window after rst_n
  localparam int CLEAR_MIN = 480;
  localparam int CLEAR_MAX = 640;

  // Sink behaviours
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_SLOW   = 2;

  // Ports

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        tck = 1'b0;
  logic        trst_n = 1'b1;

  logic [31:0] input_tdata [8];
  logic        input_tvalid [8];
  wire         input_tready [8];
  wire  [31:0] out_tdata [4];
  wire         out_tvalid [4];
  logic        out_tready [4];

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  tormentil dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ref0_tdata    (input_tdata[0]),
    .ref0_tvalid   (input_tvalid[0]),
    .ref0_tready   (input_tready[0]),
    .ref1_tdata    (input_tdata[1]),
    .ref1_tvalid   (input_tvalid[1]),
    .ref1_tready   (input_tready[1]),
    .ref2_tdata    (input_tdata[2]),
    .ref2_tvalid   (input_tvalid[2]),
    .ref2_tready   (input_tready[2]),
    .ref3_tdata    (input_tdata[3]),
    .ref3_tvalid   (input_tvalid[3]),
    .ref3_tready   (input_tready[3]),
    .rx0_tdata     (input_tdata[4]),
    .rx0_tvalid    (input_tvalid[4]),
    .rx0_tready    (input_tready[4]),
    .rx1_tdata     (input_tdata[5]),
    .rx1_tvalid    (input_tvalid[5]),
    .rx1_tready    (input_tready[5]),
    .rx2_tdata     (input_tdata[6]),
    .rx2_tvalid    (input_tvalid[6]),
    .rx2_tready    (input_tready[6]),
    .rx3_tdata     (input_tdata[7]),
    .rx3_tvalid    (input_tvalid[7]),
    .rx3_tready    (input_tready[7]),
    .out0_tdata    (out_tdata[0]),
    .out0_tvalid   (out_tvalid[0]),
    .out0_tready   (out_tready[0]),
    .out1_tdata    (out_tdata[1]),
    .out1_tvalid   (out_tvalid[1]),
    .out1_tready   (out_tready[1]),
    .out2_tdata    (out_tdata[2]),
    .out2_tvalid   (out_tvalid[2]),
    .out2_tready   (out_tready[2]),
    .out3_tdata    (out_tdata[3]),
    .out3_tvalid   (out_tvalid[3]),
    .out3_tready   (out_tready[3]),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks

  real clk_period_ns = 8.0;
  int  seed = 1;
  string test_name = "workload";

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Start reg_clk and tck at a phase set by the seed, so runs meet the clocks in different alignments
  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(1.3 + 1.7 * (seed % 5));
    forever #10.0 reg_clk = ~reg_clk;
  end

  initial begin
    #(7.1 + 13.0 * (seed % 3));
    forever #50.0 tck = ~tck;
  end

  // Verdict

  int failures = 0;
  string first_failure = "";
  int compared [4] = '{0, 0, 0, 0};

  function automatic void fail(string message);
    failures++;
    if (failures == 1)
      first_failure = message;
    if (failures <= MAX_ERRORS)
      $display("ERROR at %0d ns: %s", $time, message);
  endfunction

  task automatic finish_bench();
    $display("samples compared with the model: %0d, %0d, %0d and %0d on out0 to out3",
             compared[0], compared[1], compared[2], compared[3]);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", failures, first_failure);
    $finish;
  endtask

  // Stop after too many errors
  always @(posedge clk)
    if (failures > 200)
      finish_bench();

  // Traffic and model

  random_source   behaviour;
  traffic_source  traffic;
  tormentil_model model;

  bit [31:0] reference_data [MAX_BLOCKS][4][128];
  bit [31:0] receive_data   [MAX_BLOCKS][4][128];
  bit [31:0] expected_data  [MAX_BLOCKS][4][128];
  block_config_t block_config [MAX_BLOCKS];
  real residual_db [MAX_BLOCKS];
  int  saturated_samples [MAX_BLOCKS];
  int  generated_blocks = 0;
  int  modeled_blocks = 0;

  function automatic void generate_block(int block);
    while (generated_blocks <= block) begin
      traffic.next_block();
      reference_data[generated_blocks] = traffic.reference_words;
      receive_data[generated_blocks] = traffic.receive_words;
      generated_blocks++;
    end
  endfunction

  function automatic bit [31:0] input_word(int stream, int index);
    int block = index / 128;
    if (block >= MAX_BLOCKS)
      return 32'h0;
    generate_block(block);
    if (stream < 4)
      return reference_data[block][stream][index % 128];
    return receive_data[block][stream - 4][index % 128];
  endfunction

  function automatic void model_block(int block);
    real received;
    real cancelled;
    while (modeled_blocks <= block) begin
      generate_block(modeled_blocks);
      model.reference_in = reference_data[modeled_blocks];
      model.receive_in = receive_data[modeled_blocks];
      model.run_block(block_config[modeled_blocks]);
      expected_data[modeled_blocks] = model.cancelled_out;

      // Keep residual and saturation
      received = 0.0;
      cancelled = 0.0;
      saturated_samples[modeled_blocks] = 0;
      for (int i = 0; i < 4; i++) begin
        received += block_power(receive_data[modeled_blocks][i]);
        cancelled += block_power(model.cancelled_out[i]);
        for (int t = 0; t < 128; t++)
          if (model.cancelled_out[i][t][15:0] inside {16'h7FFF, 16'h8000} ||
              model.cancelled_out[i][t][31:16] inside {16'h7FFF, 16'h8000})
            saturated_samples[modeled_blocks]++;
      end
      residual_db[modeled_blocks] = 10.0 * $log10((cancelled + 1.0) / (received + 1.0));
      modeled_blocks++;
    end
  endfunction

  // Set configuration from a block on
  function automatic void config_from(int block, block_config_t value);
    for (int b = block; b < MAX_BLOCKS; b++)
      block_config[b] = value;
  endfunction

  // Streams

  longint cycle = 0;
  bit     core_judged = 1'b0;
  bit     power_up_pulse = 1'b1;
  int     reset_edges = 0;
  bit     was_in_reset = 1'b0;
  longint release_cycle = 0;

  int  sent [8];
  int  received [4];
  int  source_samples = 0;
  int  source_percent [8];
  int  sink_mode = SINK_ALWAYS;
  int  sink_percent = 100;
  int  sink_lag = 0;
  int  sink_interval = 1;
  longint first_offer [4];
  longint last_take [4];
  bit  offer_pending [4];
  bit [31:0] offered_data [4];
  longint block_done [4][MAX_BLOCKS];
  int  link_mismatches [4];

  bit  clear_pending [8];
  int  clear_cycles [8];

  bit     hold_expected = 1'b0;
  bit     output_stopped [4];
  int     samples_after_hold [4];

  function automatic int delivered_blocks();
    int smallest = sent[0];
    for (int s = 1; s < 8; s++)
      if (sent[s] < smallest)
        smallest = sent[s];
    return smallest / 128;
  endfunction

  // Restart block count on rst_n
  function automatic void restart_streams();
    for (int s = 0; s < 8; s++) begin
      sent[s] = 0;
      clear_pending[s] = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      received[i] = 0;
      offer_pending[i] = 1'b0;
      first_offer[i] = -1;
      last_take[i] = -1000000;
      output_stopped[i] = 1'b0;
      samples_after_hold[i] = 0;
      for (int b = 0; b < MAX_BLOCKS; b++)
        block_done[i][b] = -1;
    end
    generated_blocks = 0;
    modeled_blocks = 0;
    traffic.restart();
    model.reset();
    config_from(0, default_config());
    hold_expected = 1'b0;
  endfunction

  function automatic bit sink_ready(int link, longint next_cycle);
    case (sink_mode)
      SINK_RANDOM: return behaviour.chance(sink_percent);
      SINK_SLOW:   return first_offer[link] >= 0 && next_cycle >= first_offer[link] + sink_lag &&
                          next_cycle - last_take[link] >= sink_interval;
      default:     return 1'b1;
    endcase
  endfunction

  function automatic void take_sample(int link, bit [31:0] data);
    int index = received[link];
    int block = index / 128;
    int t = index % 128;
    if (block >= MAX_BLOCKS) begin
      fail($sformatf("link %0d sent more than %0d blocks", link, MAX_BLOCKS));
    end else if (block >= delivered_blocks()) begin
      fail($sformatf("link %0d sent sample %0d of block %0d before the inputs delivered that block",
                     link, t, block));
    end else begin
      model_block(block);
      compared[link]++;
      if (data !== expected_data[block][link][t]) begin
        link_mismatches[link]++;
        if (link_mismatches[link] <= 8)
          fail($sformatf("link %0d block %0d sample %0d: expected I %0d Q %0d (0x%08h), got I %0d Q %0d (0x%08h)",
                         link, block, t, word_re(expected_data[block][link][t]), word_im(expected_data[block][link][t]),
                         expected_data[block][link][t], word_re(data), word_im(data), data));
      end
    end
    received[link]++;
    last_take[link] = cycle;
    if (t == 127 && block < MAX_BLOCKS)
      block_done[link][block] = cycle;
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      // Check ports in reset
      reset_edges++;
      if (core_judged || (reset_edges >= 2 && !power_up_pulse)) begin
        for (int s = 0; s < 8; s++)
          if (input_tready[s] !== 1'b0)
            fail($sformatf("input %0d has tready %b while rst_n is asserted", s, input_tready[s]));
        for (int i = 0; i < 4; i++)
          if (out_tvalid[i] !== 1'b0)
            fail($sformatf("out%0d has tvalid %b while rst_n is asserted", i, out_tvalid[i]));
      end
      if (reset_edges >= 2 && !power_up_pulse)
        core_judged = 1'b1;
      if (!was_in_reset)
        restart_streams();
      was_in_reset = 1'b1;
      for (int s = 0; s < 8; s++) begin
        input_tvalid[s] <= source_samples > 0;
        input_tdata[s] <= input_word(s, 0);
      end
      for (int i = 0; i < 4; i++)
        out_tready[i] <= sink_mode == SINK_ALWAYS;
    end else begin
      if (was_in_reset)
        release_cycle = cycle;
      was_in_reset = 1'b0;
      reset_edges = 0;

      if (core_judged) begin
        // Take transfers
        for (int s = 0; s < 8; s++) begin
          if (input_tready[s] === 1'b1 && clear_pending[s]) begin
            clear_pending[s] = 1'b0;
            clear_cycles[s] = int'(cycle - release_cycle);
          end
          if (input_tvalid[s] && input_tready[s] === 1'b1)
            sent[s]++;
          if (hold_expected && input_tready[s] !== 1'b0)
            fail($sformatf("input %0d has tready %b during the memory BIST hold", s, input_tready[s]));
        end
        for (int i = 0; i < 4; i++) begin
          if (offer_pending[i] && (out_tvalid[i] !== 1'b1 || out_tdata[i] !== offered_data[i]))
            fail($sformatf("out%0d withdrew or changed a sample before it was taken", i));
          if (out_tvalid[i] === 1'b1 && first_offer[i] < 0)
            first_offer[i] = cycle;
          if (hold_expected) begin
            if (out_tvalid[i] !== 1'b1)
              output_stopped[i] = 1'b1;
            else if (output_stopped[i])
              fail($sformatf("out%0d offered a sample again after it had stopped for memory BIST", i));
          end
          if (out_tvalid[i] === 1'b1 && out_tready[i]) begin
            if (hold_expected)
              samples_after_hold[i]++;
            take_sample(i, out_tdata[i]);
          end
          offer_pending[i] = out_tvalid[i] === 1'b1 && !out_tready[i];
          offered_data[i] = out_tdata[i];
        end
      end

      // Drive the next cycle
      for (int s = 0; s < 8; s++) begin
        if (input_tvalid[s] && input_tready[s] !== 1'b1) begin
          input_tvalid[s] <= 1'b1;
        end else if (sent[s] < source_samples &&
                     (source_percent[s] >= 100 || behaviour.chance(source_percent[s]))) begin
          input_tvalid[s] <= 1'b1;
          input_tdata[s] <= input_word(s, sent[s]);
        end else begin
          input_tvalid[s] <= 1'b0;
        end
      end
      for (int i = 0; i < 4; i++)
        out_tready[i] <= sink_ready(i, cycle + 1);
    end
  end

  function automatic int least_received();
    int smallest = received[0];
    for (int i = 1; i < 4; i++)
      if (received[i] < smallest)
        smallest = received[i];
    return smallest;
  endfunction

  task automatic wait_received(int blocks, int limit_cycles);
    longint start = cycle;
    while (least_received() < blocks * 128) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("only %0d, %0d, %0d and %0d samples arrived of %0d blocks after %0d cycles",
                       received[0], received[1], received[2], received[3], blocks, limit_cycles));
        return;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Check output sample counts
  task automatic expect_output_count(int blocks);
    wait_cycles(300);
    for (int i = 0; i < 4; i++)
      if (received[i] != blocks * 128)
        fail($sformatf("out%0d sent %0d samples, expected %0d", i, received[i], blocks * 128));
  endtask

  // Check clear length
  task automatic check_clear();
    for (int s = 0; s < 8; s++) begin
      if (clear_pending[s])
        fail($sformatf("input %0d never raised tready after rst_n", s));
      else if (clear_cycles[s] < CLEAR_MIN || clear_cycles[s] > CLEAR_MAX)
        fail($sformatf("input %0d raised tready %0d cycles after rst_n, outside %0d to %0d",
                       s, clear_cycles[s], CLEAR_MIN, CLEAR_MAX));
    end
    $display("clear after rst_n: tready rose after %0d cycles on ref0, %0d on rx0", clear_cycles[0], clear_cycles[4]);
  endtask

  // Resets

  bit        reg_judged = 1'b0;
  bit [31:0] shadow [1:4];
  realtime   core_assert_time = 0;

  function automatic int shadow_index(bit [11:0] address);
    case (address)
      ADDR_CTRL:  return 1;
      ADDR_MU:    return 2;
      ADDR_ALPHA: return 3;
      ADDR_DELTA: return 4;
      default:    return 0;
    endcase
  endfunction

  function automatic void reset_shadow();
    block_config_t reset_value = default_config();
    shadow[1] = {30'h0, reset_value.adapt, 1'b1};
    shadow[2] = 32'(reset_value.mu);
    shadow[3] = 32'(reset_value.alpha);
    shadow[4] = 32'(reset_value.delta);
  endfunction

  function automatic bit [31:0] mu_reset();
    return 32'(default_config().mu);
  endfunction

  function automatic bit [31:0] stored_value(bit [11:0] address, bit [31:0] data);
    case (address)
      ADDR_CTRL:  return data & 32'h3;
      ADDR_MU:    return data & 32'h1F;
      ADDR_ALPHA: return data & 32'hF;
      ADDR_DELTA: return (data == 0) ? 32'h1 : data;
      default:    return 32'h0;
    endcase
  endfunction

  function automatic block_config_t shadow_config();
    block_config_t value;
    value.adapt = shadow[1][1];
    value.mu = int'(shadow[2]);
    value.alpha = int'(shadow[3]);
    value.delta = longint'(shadow[4]);
    return value;
  endfunction

  // Pulse chosen resets
  task automatic pulse_resets(bit core, bit port, bit tap, real core_ns, real port_ns, real tap_ns);
    if (port)
      reg_req = 1'b0;
    if (core) begin
      rst_n = 1'b0;
      core_assert_time = $realtime;
      reset_shadow();
    end
    if (port)
      reg_rst_n = 1'b0;
    if (tap) begin
      trst_n = 1'b0;
      tms = 1'b1;
    end
    fork
      begin
        if (core) begin
          #(core_ns);
          rst_n = 1'b1;
        end
      end
      begin
        if (port) begin
          #(port_ns);
          reg_rst_n = 1'b1;
        end
      end
      begin
        if (tap) begin
          #(tap_ns);
          trst_n = 1'b1;
        end
      end
    join
  endtask

  task automatic power_up(real core_ns, real port_ns, real tap_ns);
    for (int s = 0; s < 8; s++) begin
      input_tvalid[s] = 1'b0;
      input_tdata[s] = '0;
      source_percent[s] = 100;
    end
    for (int i = 0; i < 4; i++)
      out_tready[i] = 1'b0;

    // Pulse rst_n once ahead of the real reset. In a simulation that starts from zero the
    // synchronized reset starts low and never falls, so flops behind a closed clock gate miss it.
    #1.0;
    pulse_resets(1'b1, 1'b0, 1'b0, 40.0, 0.0, 0.0);
    #40.0;
    power_up_pulse = 1'b0;
    pulse_resets(1'b1, 1'b1, 1'b1, core_ns, port_ns, tap_ns);
  endtask

  // Register port

  realtime last_ack_time = 0;
  longint  last_ack_cycle = 0;
  bit      previous_ack = 1'b0;
  bit      previous_req = 1'b0;
  bit      previous_we = 1'b0;
  bit [31:0] previous_rdata = '0;
  int      port_reset_edges = 0;

  // Check acknowledge handshake
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_reset_edges++;
      if ((reg_judged || port_reset_edges >= 2) && reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b while reg_rst_n is asserted", reg_ack));
      if (port_reset_edges >= 2)
        reg_judged = 1'b1;
    end else begin
      port_reset_edges = 0;
      if (reg_judged && reg_ack === 1'b1 && !previous_ack && !previous_req)
        fail("reg_ack rose with no request");
      if (reg_judged && reg_ack === 1'b1 && previous_ack && !previous_we && reg_rdata !== previous_rdata)
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", previous_rdata, reg_rdata));
      if (reg_judged && reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack is unknown");
    end
    previous_ack = reg_ack === 1'b1;
    previous_req = reg_req;
    previous_we = reg_we;
    previous_rdata = reg_rdata;
  end

  function automatic string transfer_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // Run one four-phase transfer
  task automatic reg_transfer(bit write, bit [11:0] address, bit [31:0] data,
                              output bit [31:0] read_data, output bit completed);
    int waited = 0;
    completed = 1'b0;
    read_data = '0;
    @(posedge reg_clk);
    if (!reg_rst_n)
      return;
    reg_addr <= address;
    reg_we <= write;
    reg_wdata <= data;
    reg_req <= 1'b1;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n)
        return;
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > 2000) begin
        fail($sformatf("no acknowledge for the %s of 0x%03h after %0d reg_clk cycles",
                       transfer_name(write), address, waited));
        reg_req <= 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    last_ack_time = $realtime;
    last_ack_cycle = cycle;
    reg_req <= 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n || reg_ack === 1'b0)
        break;
      waited++;
      if (waited > 2000) begin
        fail($sformatf("reg_ack stayed high after the request of 0x%03h fell", address));
        break;
      end
    end
    completed = 1'b1;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit completed;
    reg_transfer(1'b1, address, data, ignored, completed);
    if (!completed)
      fail($sformatf("write of 0x%03h did not complete", address));
    if (shadow_index(address) != 0)
      shadow[shadow_index(address)] = stored_value(address, data);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit completed;
    reg_transfer(1'b0, address, 32'h0, data, completed);
    if (!completed)
      fail($sformatf("read of 0x%03h did not complete", address));
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] value);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, value));
  endtask

  // Check configuration registers
  task automatic expect_shadow();
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_CTRL, shadow[1]);
    reg_expect(ADDR_MU, shadow[2]);
    reg_expect(ADDR_ALPHA, shadow[3]);
    reg_expect(ADDR_DELTA, shadow[4]);
  endtask

  // The acknowledges of the last read that did not match and of the one
  // that did bound the cycle in which STATUS changed.
  longint status_before_cycle = 0;
  longint status_seen_cycle = 0;

  task automatic wait_status(bit [31:0] mask, bit [31:0] value, int limit_cycles);
    bit [31:0] data;
    longint start = cycle;
    status_before_cycle = cycle;
    forever begin
      reg_read(ADDR_STATUS, data);
      if ((data & mask) == value) begin
        status_seen_cycle = last_ack_cycle;
        return;
      end
      status_before_cycle = last_ack_cycle;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("STATUS reads 0x%08h, still not 0x%08h under mask 0x%08h after %0d cycles",
                       data, value, mask, limit_cycles));
        return;
      end
    end
  endtask

  task automatic wait_blocks_started(int count, int limit_cycles);
    bit [31:0] data;
    longint start = cycle;
    forever begin
      reg_read(ADDR_BLOCKS, data);
      if (data >= count) begin
        if (data != count)
          fail($sformatf("BLOCKS reads %0d, expected %0d", data, count));
        return;
      end
      if (cycle - start > limit_cycles) begin
        fail($sformatf("BLOCKS reads %0d, still below %0d after %0d cycles", data, count, limit_cycles));
        return;
      end
    end
  endtask

  // TAP

  longint update_cycle = 0;
  longint capture_cycle = 0;
  longint update_ns = 0;
  longint capture_ns = 0;
  longint running_ns = -1;
  int     received_at_update [4];

  task automatic tap_step(bit mode, bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  // The TAP follows tms from the third rising edge of tck after trst_n
  task automatic tap_idle_from_reset();
    bit ignored;
    repeat (3) tap_step(1'b0, 1'b0, ignored);
  endtask

  // Scan from Run-Test/Idle, LSB first, with a stop in Pause after pause_after bits if given
  task automatic tap_scan(bit instruction, int length, bit [31:0] data_in, output bit [31:0] data_out,
                          input int pause_after = 0);
    bit bit_out;
    bit leave_shift;
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    capture_cycle = cycle;
    capture_ns = $time;
    for (int i = 0; i < length; i++) begin
      leave_shift = i == length - 1 || i + 1 == pause_after;
      tap_step(leave_shift, data_in[i], bit_out);
      data_out[i] = bit_out;

      // Wait in Pause, then return to Shift through Exit2
      if (i + 1 == pause_after && i < length - 1) begin
        repeat (3) tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
      end
    end
    tap_step(1'b1, 1'b0, bit_out);
    @(negedge tck);
    update_cycle = cycle;
    update_ns = $time;
    received_at_update = received;
    tms = 1'b0;
    @(posedge tck);
  endtask

  task automatic load_instruction(bit [3:0] code);
    bit [31:0] captured;
    tap_scan(1'b1, 4, {28'h0, code}, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("the instruction register captured %b, its two low bits must be 01", captured[3:0]));
  endtask

  task automatic expect_idcode();
    bit [31:0] data;
    tap_scan(1'b0, 32, 32'h0, data);
    if (data !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads 0x%08h, expected 0x%08h", data, IDCODE_VALUE));
  endtask

  // Check a one-bit data register
  task automatic expect_one_bit(string name, bit [7:0] pattern, bit check_capture);
    bit [31:0] data;
    tap_scan(1'b0, 8, {24'h0, pattern}, data);
    if (data[7:1] !== pattern[6:0] || (check_capture && data[0] !== 1'b0))
      fail($sformatf("%s shifted %b in and %b out, not a one-bit register", name, pattern, data[7:0]));
  endtask

  task automatic set_start(bit value);
    bit [31:0] ignored;
    load_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, {31'h0, value}, ignored);
  endtask

  // Poll DONE, then read status
  // running_ns keeps the last capture that still showed the test running.
  task automatic wait_mbist(longint start, int limit_cycles, output bit [31:0] status, output longint cycles);
    bit [31:0] data;
    load_instruction(IR_MBIST_STATUS);
    cycles = -1;
    running_ns = -1;
    forever begin
      tap_scan(1'b0, 2, 32'h0, data);
      if (data[0] === 1'b1) begin
        cycles = capture_cycle - start;
        break;
      end
      running_ns = capture_ns;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("memory BIST not done after %0d cycles", limit_cycles));
        break;
      end
    end
    tap_scan(1'b0, 32, 32'h0, status);
  endtask

  function automatic string sram_list(bit [31:0] status);
    string names[32];
    string result = "";
    names[2] = "u_smem0";
    names[3] = "u_smem1";
    for (int b = 0; b < 4; b++)
      names[4 + b] = $sformatf("u_tmem%0d", b);
    for (int link = 0; link < 4; link++) begin
      names[8 + 6 * link] = $sformatf("u_link%0d.u_wmem0", link);
      names[9 + 6 * link] = $sformatf("u_link%0d.u_wmem1", link);
      for (int b = 0; b < 4; b++)
        names[10 + 6 * link + b] = $sformatf("u_link%0d.u_tmem%0d", link, b);
    end
    for (int b = 2; b < 32; b++)
      if (status[b])
        result = {result, " ", names[b]};
    return result;
  endfunction

  task automatic expect_mbist_pass(bit [31:0] status);
    if (status !== 32'h3)
      fail($sformatf("MBIST_STATUS reads 0x%08h, expected DONE and PASS only (0x00000003); failing:%s",
                     status, sram_list(status)));
  endtask

  // Common steps

  task automatic start_traffic(int blocks);
    source_samples = blocks * 128;
  endtask

  // Power up and wait for clear
  task automatic bring_up();
    power_up(200.0, 200.0, 400.0);
    tap_idle_from_reset();
    wait_status(STATUS_READY, STATUS_READY, 2000);
  endtask

  task automatic report_residual(int first, int last);
    string line = "";
    for (int b = first; b < last; b++)
      line = {line, $sformatf(" %0.1f", residual_db[b])};
    $display("residual in dB, blocks %0d to %0d:%s", first, last - 1, line);
  endtask

  // Runs

  // Full four-carrier workload
  task automatic run_workload();
    localparam int BLOCKS = 10;
    longint largest = 0;
    bit [31:0] stalls;
    bring_up();
    start_traffic(BLOCKS + 3);
    wait_received(BLOCKS, BLOCKS * 6000);
    check_clear();

    // Measure steady-state block time
    for (int i = 0; i < 4; i++)
      for (int b = 3; b < BLOCKS; b++)
        if (block_done[i][b] - block_done[i][b - 1] > largest)
          largest = block_done[i][b] - block_done[i][b - 1];
    $display("blocks completed on link 0 at cycles %0d, %0d, %0d, ... %0d",
             block_done[0][0], block_done[0][1], block_done[0][2], block_done[0][BLOCKS - 1]);
    if (least_received() >= BLOCKS * 128)
      $display("FIGURE block_cycles %0d", largest);
    if (largest > BLOCK_LIMIT)
      fail($sformatf("a link took %0d cycles for a block, over the %0d that the specification allows",
                     largest, BLOCK_LIMIT));

    // Check stalls stay near zero
    reg_read(ADDR_STALLS, stalls);
    $display("STALLS reads %0d", stalls);
    if (stalls > 1000)
      fail($sformatf("STALLS reads %0d with every input back to back and every output ready", stalls));
  endtask

  // Memory BIST, IDCODE and BYPASS
  task automatic run_mbist();
    bit [31:0] data;
    bit [31:0] status;
    longint cycles;
    longint start;
    longint start_ns;

    bring_up();

    // Check IDCODE and BYPASS
    $display("TAP: IDCODE and BYPASS");
    expect_idcode();
    load_instruction(IR_IDCODE);
    expect_idcode();
    load_instruction(IR_BYPASS);
    expect_one_bit("BYPASS", 8'b1011_0011, 1'b1);
    for (int code = 0; code < 16; code++)
      if (!(code inside {IR_IDCODE, IR_MBIST_CTRL, IR_MBIST_STATUS, IR_BYPASS})) begin
        load_instruction(4'(code));
        expect_one_bit($sformatf("instruction 0x%h", code), 8'b0110_1101, 1'b1);
      end

    // Pass through Pause-IR and Pause-DR
    $display("TAP: scans through Pause-IR and Pause-DR");
    tap_scan(1'b1, 4, {28'h0, IR_BYPASS}, data, 1);
    if (data[1:0] !== 2'b01)
      fail($sformatf("the instruction register captured %b through Pause-IR", data[3:0]));
    expect_one_bit("BYPASS loaded through Pause-IR", 8'b1100_1010, 1'b1);
    tap_scan(1'b1, 4, {28'h0, IR_IDCODE}, data, 3);
    tap_scan(1'b0, 32, 32'h0, data, 13);
    if (data !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads 0x%08h through Pause-DR, expected 0x%08h", data, IDCODE_VALUE));
    tap_scan(1'b0, 32, 32'h0, data, 31);
    if (data !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads 0x%08h with Pause-DR before its last bit, expected 0x%08h", data, IDCODE_VALUE));

    load_instruction(IR_MBIST_STATUS);
    tap_scan(1'b0, 32, 32'h0, data);
    if (data[0] !== 1'b0)
      fail($sformatf("MBIST_STATUS reads 0x%08h before any test", data));

    // Raise START during rst_n
    $display("START raised during rst_n");
    rst_n = 1'b0;
    reset_shadow();
    set_start(1'b0);
    set_start(1'b1);
    rst_n = 1'b1;
    wait_status(STATUS_READY, STATUS_READY, 2000);
    wait_cycles(200);
    reg_expect(ADDR_STATUS, STATUS_READY);

    // Run memory BIST
    $display("memory BIST");
    load_instruction(IR_MBIST_CTRL);
    expect_one_bit("MBIST_CTRL", 8'b0101_1010, 1'b0);
    tap_scan(1'b0, 1, 32'h1, data);
    start = update_cycle;
    start_ns = update_ns;
    hold_later(start);
    reg_write(ADDR_MU, 32'd17);
    wait_mbist(start, 60000, status, cycles);
    $display("MBIST_STATUS 0x%08h after %0d cycles", status, cycles);
    if (cycles >= 0)
      $display("FIGURE mbist_cycles %0d", cycles);

    // Give the span of the test for power, from its start to the last status that shows it running
    if (running_ns > start_ns) begin
      $display("FIGURE mbist_start_ns %0d", start_ns);
      $display("FIGURE mbist_end_ns %0d", running_ns);
    end else begin
      fail("no status read showed memory BIST running");
    end
    expect_mbist_pass(status);
    reg_expect(ADDR_STATUS, STATUS_HOLD | STATUS_BIST_DONE);
    reg_expect(ADDR_MU, 32'd17);

    // Reset with START still high
    $display("rst_n after the test, START still high");
    pulse_resets(1'b1, 1'b0, 1'b0, 200.0, 0.0, 0.0);
    tap_scan(1'b0, 32, 32'h0, data);
    if (data !== 32'h0)
      fail($sformatf("MBIST_STATUS reads 0x%08h after rst_n, expected 0", data));
    expect_shadow();
    start_traffic(1);
    wait_received(1, 8000);
    check_clear();
    expect_output_count(1);
    reg_expect(ADDR_STATUS, STATUS_READY);

    // Rerun with trst_n during test
    $display("trst_n during a second test");
    pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, 200.0);
    tap_idle_from_reset();
    wait_cycles(100);
    reg_expect(ADDR_STATUS, STATUS_READY);
    set_start(1'b1);
    start = update_cycle;
    hold_later(start);
    wait_cycles(1000);
    pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, 200.0);
    tap_idle_from_reset();
    expect_idcode();
    wait_mbist(start, 60000, status, cycles);
    $display("MBIST_STATUS 0x%08h after %0d cycles", status, cycles);
    expect_mbist_pass(status);
  endtask

  // Arm the hold check
  task automatic hold_later(longint start);
    fork
      begin
        while (cycle < start + HOLD_CYCLES)
          @(posedge clk);
        if (rst_n)
          hold_expected = 1'b1;
      end
    join_none
  endtask

  // Stop inputs mid-block
  task automatic freeze_blocks(output int next_block);
    next_block = delivered_blocks();
    source_samples = next_block * 128 + 64;
    wait_blocks_started(next_block, 12000);
  endtask

  // Each reset alone in traffic
  task automatic run_resets();
    bit [31:0] data;
    bit [31:0] ignored;
    bit completed;
    int next_block;

    bring_up();
    reg_write(ADDR_MU, 32'd6);
    config_from(0, shadow_config());
    start_traffic(40);
    wait_received(2, 12000);
    check_clear();

    // Reset core during a read
    $display("rst_n alone in mid-traffic");
    while (received[0] < 2 * 128 + 40)
      @(posedge clk);
    fork
      begin
        reg_transfer(1'b0, ADDR_MU, 32'h0, data, completed);
      end
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        #3.0;
        pulse_resets(1'b1, 1'b0, 1'b0, 200.0, 0.0, 0.0);
      end
    join

    // Accept the old value only from an acknowledge that the reset overtook
    if (!completed)
      fail("a read of MU pending over rst_n did not complete");
    else if (data !== mu_reset() && !(data === 32'd6 && last_ack_time <= core_assert_time + 80.0))
      fail($sformatf("a read of MU pending over rst_n returned 0x%08h, expected %0d", data, mu_reset()));

    // Write right after rst_n
    wait_cycles(100);
    pulse_resets(1'b1, 1'b0, 1'b0, 200.0, 0.0, 0.0);
    reg_write(ADDR_MU, 32'd5);
    config_from(0, shadow_config());
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_BLOCKS, 32'h0);
    reg_expect(ADDR_STALLS, 32'h0);
    reg_expect(ADDR_MU, 32'd5);
    wait_received(2, 12000);
    check_clear();

    // Cut a write with reg_rst_n
    $display("reg_rst_n alone in mid-traffic");
    freeze_blocks(next_block);
    fork
      begin
        reg_transfer(1'b1, ADDR_ALPHA, 32'd7, ignored, completed);
      end
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        #3.0;
        pulse_resets(1'b0, 1'b1, 1'b0, 0.0, 200.0, 0.0);
      end
    join
    reg_read(ADDR_ALPHA, data);
    if (data !== 32'd3 && data !== 32'd7)
      fail($sformatf("ALPHA reads 0x%08h after reg_rst_n cut its write, expected 3 or 7", data));
    if (data == 32'd7)
      $display("the write cut by reg_rst_n was completed by the core");
    else
      $display("the write cut by reg_rst_n was dropped");
    shadow[3] = data;
    reg_expect(ADDR_MU, 32'd5);
    reg_expect(ADDR_CTRL, 32'h3);
    config_from(next_block, shadow_config());
    start_traffic(40);
    wait_received(next_block + 1, 12000);

    // Reset TAP mid-scan
    $display("trst_n alone in mid-traffic");
    fork
      begin
        tap_scan(1'b1, 4, {28'h0, IR_BYPASS}, ignored);
      end
      begin
        repeat (4) @(posedge tck);
        #20.0;
        pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, 200.0);
      end
    join
    pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, 200.0);
    tap_idle_from_reset();
    expect_idcode();

    // Drain delivered blocks
    next_block = received[0] / 128 + 1;
    wait_received(next_block, 12000);
    source_samples = delivered_blocks() * 128;
    wait_received(delivered_blocks(), 12000);
    expect_output_count(delivered_blocks());
    expect_shadow();
  endtask

  // Minimum-length resets
  task automatic run_minimum_resets();
    bit [31:0] data;
    bit completed;
    realtime request_time;
    realtime transfer_ns;
    int offsets;
    int trials = 0;
    int taken = 0;
    string kind_names[4] = '{"rst_n", "reg_rst_n", "rst_n with reg_rst_n", "all three resets"};

    // Power up at minimum lengths
    power_up(80.0, 80.0, 200.0);
    tap_idle_from_reset();
    expect_idcode();
    start_traffic(2);
    wait_received(2, 12000);
    check_clear();
    expect_shadow();
    start_traffic(0);

    // Measure one transfer
    @(posedge reg_clk);
    request_time = $realtime;
    reg_transfer(1'b0, ADDR_MU, 32'h0, data, completed);
    @(posedge reg_clk);
    transfer_ns = $realtime - request_time;
    offsets = int'(transfer_ns / clk_period_ns) + 2;
    $display("a register transfer takes %0.0f ns, resets tried at %0d offsets", transfer_ns, offsets);

    for (int kind = 0; kind < 4; kind++) begin
      $display("%s at minimum length in each cycle of a transfer", kind_names[kind]);
      for (int offset = 0; offset < offsets; offset++)
        for (int write = 0; write < 2; write++) begin
          if (kind == 3 && write == 0)
            continue;
          reset_trial(kind, offset, 1'(write), trials, taken);
          trials++;
        end
      expect_shadow();
    end
    $display("%0d trials, %0d writes cut by reg_rst_n were completed by the core", trials, taken);

    // Check traffic afterwards
    pulse_resets(1'b1, 1'b0, 1'b0, 80.0, 0.0, 0.0);
    start_traffic(2);
    wait_received(2, 12000);
    check_clear();
    expect_output_count(2);
    reg_expect(ADDR_BLOCKS, 32'd2);
  endtask

  task automatic reset_trial(int kind, int offset, bit write, int trial, inout int taken);
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] data;
    bit [31:0] result;
    bit completed;
    realtime assert_time;
    realtime release_time;
    realtime ack_time;
    bit core = kind != 1;
    bit port = kind != 0;
    bit tap = kind == 3;
    string what = transfer_name(write);

    // Preset MU
    old_value = 32'd11 + (trial % 4);
    new_value = 32'd20 + (trial % 8);
    reg_write(ADDR_MU, old_value);

    // Start transfer and resets
    fork
      begin
        @(posedge reg_clk);
        reg_transfer(write, ADDR_MU, new_value, result, completed);
      end
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        #(offset * clk_period_ns + 1.0);
        assert_time = $realtime;
        release_time = assert_time + 80.0;
        pulse_resets(core, port, tap, 80.0, 80.0, 200.0);
      end
    join

    ack_time = last_ack_time;

    // Access right after resets
    if (tap) begin
      tap_idle_from_reset();
      expect_idcode();
    end
    reg_read(ADDR_MU, data);

    case (kind)
      0: begin
        // Held over rst_n
        if (!completed)
          fail($sformatf("trial %0d: the %s held over rst_n did not complete", trial, what));
        else if (ack_time < assert_time) begin
          if (write ? data !== mu_reset() : result !== old_value)
            fail($sformatf("trial %0d: %s done before rst_n returned 0x%08h, MU then 0x%08h", trial, what, result, data));
        end else if (ack_time <= release_time) begin
          // An acknowledge already on its way when rst_n asserts completes the request before the reset
          if (write ? data !== mu_reset() : result !== old_value)
            fail($sformatf("trial %0d: %s acknowledged during rst_n returned 0x%08h, MU then 0x%08h",
                           trial, what, result, data));
        end else if (write ? data !== new_value : result !== mu_reset())
          fail($sformatf("trial %0d: %s served after rst_n returned 0x%08h, MU then 0x%08h, expected %0d",
                         trial, what, result, data, write ? new_value : mu_reset()));
      end
      1: begin
        // Taken or dropped
        if (completed && !write && result !== old_value)
          fail($sformatf("trial %0d: read acknowledged before reg_rst_n returned 0x%08h, expected 0x%08h",
                         trial, result, old_value));
        if (write && completed && data !== new_value)
          fail($sformatf("trial %0d: write acknowledged before reg_rst_n left MU at 0x%08h", trial, data));
        else if (write && !(data inside {old_value, new_value}))
          fail($sformatf("trial %0d: MU reads 0x%08h after reg_rst_n, expected 0x%08h or 0x%08h",
                         trial, data, old_value, new_value));
        if (write && !completed && data == new_value)
          taken++;
      end
      default: begin
        // Reset values
        if (data !== mu_reset())
          fail($sformatf("trial %0d: MU reads 0x%08h after overlapping resets, expected %0d", trial, data, mu_reset()));
      end
    endcase
    shadow[2] = data;
  endtask

  // Random valid and ready
  task automatic run_random();
    localparam int BLOCKS = 6;
    bring_up();
    for (int s = 0; s < 8; s++)
      source_percent[s] = behaviour.range(40, 95);
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    start_traffic(BLOCKS);
    wait_received(BLOCKS, BLOCKS * 12000);
    check_clear();
    expect_output_count(BLOCKS);
    reg_expect(ADDR_BLOCKS, BLOCKS);
  endtask

  // Slow, late sinks
  task automatic run_slow_sink();
    localparam int BLOCKS = 4;
    bit [31:0] stalls;
    bring_up();
    sink_mode = SINK_SLOW;
    sink_lag = 1000;
    sink_interval = 25;
    start_traffic(BLOCKS);
    wait_received(BLOCKS, BLOCKS * 8000);
    check_clear();
    expect_output_count(BLOCKS);

    // Drain slower than blocks complete, so that both output halves fill
    sink_interval = 100;
    $display("sinks at one sample every %0d cycles", sink_interval);
    start_traffic(BLOCKS + 4);
    wait_received(BLOCKS + 4, 4 * 128 * sink_interval + 12000);
    expect_output_count(BLOCKS + 4);
    reg_read(ADDR_STALLS, stalls);
    $display("STALLS reads %0d", stalls);
    if (stalls < 1000)
      fail($sformatf("STALLS reads %0d although the outputs had no room for more than 1,000 cycles", stalls));
  endtask

  // Reference starting from silence
  task automatic run_silence();
    localparam int SILENT = 20;
    localparam int BLOCKS = 26;
    bring_up();
    traffic.silent_reference = 3;
    traffic.silent_blocks = SILENT;
    reg_write(ADDR_MU, 32'd1);
    config_from(0, shadow_config());
    start_traffic(BLOCKS);
    wait_received(BLOCKS, BLOCKS * 6000);
    check_clear();
    expect_output_count(BLOCKS);
    report_residual(0, BLOCKS);
    for (int b = 0; b < BLOCKS; b++) begin
      if (residual_db[b] > 0.0)
        fail($sformatf("block %0d: residual %0.1f dB above the receive power", b, residual_db[b]));
      if (saturated_samples[b] != 0)
        fail($sformatf("block %0d: %0d saturated output samples", b, saturated_samples[b]));
    end
    if (residual_db[SILENT - 1] > -15.0)
      fail($sformatf("the other references reached only %0.1f dB before reference 3 started", residual_db[SILENT - 1]));
  endtask

  // Memory BIST during traffic
  task automatic run_bist_traffic();
    int at_start [4];
    bit [31:0] status;
    longint start;
    longint cycles;
    bring_up();
    start_traffic(40);
    load_instruction(IR_MBIST_CTRL);
    wait_received(1, 12000);
    check_clear();
    // Start the test while block 2 streams out, since the scan takes about 75 cycles
    wait_received(2, 12000);
    while (received[0] < 2 * 128 + 5)
      @(posedge clk);
    tap_scan(1'b0, 1, 32'h1, status);
    start = update_cycle;
    hold_later(start);
    at_start = received_at_update;
    wait_status(STATUS_HOLD, STATUS_HOLD, 1000);
    wait_mbist(start, 60000, status, cycles);
    $display("MBIST_STATUS 0x%08h after %0d cycles, with traffic held", status, cycles);
    if (cycles >= 0)
      $display("FIGURE mbist_cycles %0d", cycles);
    expect_mbist_pass(status);
    $display("samples sent after START: %0d, %0d, %0d and %0d, of which %0d, %0d, %0d and %0d after the hold",
             received[0] - at_start[0], received[1] - at_start[1], received[2] - at_start[2],
             received[3] - at_start[3], samples_after_hold[0], samples_after_hold[1], samples_after_hold[2],
             samples_after_hold[3]);
    wait_cycles(200);
    for (int i = 0; i < 4; i++)
      if (!output_stopped[i])
        fail($sformatf("out%0d never lowered tvalid during memory BIST", i));

    // Check traffic after rst_n
    $display("rst_n after memory BIST, then traffic");
    pulse_resets(1'b1, 1'b0, 1'b0, 200.0, 0.0, 0.0);
    start_traffic(2);
    wait_received(2, 12000);
    check_clear();
    expect_output_count(2);
    reg_expect(ADDR_STATUS, STATUS_READY);
  endtask

  // Register map and writes
  task automatic run_registers();
    bit [11:0] unmapped [] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h009, 12'h00E, 12'h011,
                               12'h014, 12'h018, 12'h01C, 12'h021, 12'h02C, 12'h030, 12'h040, 12'h100,
                               12'h404, 12'h800, 12'h808, 12'hFFC};
    bit [31:0] data;
    bit [31:0] stalls;

    bring_up();

    // Check reset values
    $display("registers after reset");
    expect_shadow();
    reg_expect(ADDR_STATUS, STATUS_READY);
    reg_expect(ADDR_BLOCKS, 32'h0);

    // Check unmapped and read-only
    $display("unmapped addresses and read-only registers");
    foreach (unmapped[a]) begin
      reg_write(unmapped[a], 32'hFFFF_FFFF);
      reg_expect(unmapped[a], 32'h0);
    end
    foreach (unmapped[a])
      reg_expect(unmapped[a], 32'h0);
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_BLOCKS, 32'hFFFF_FFFF);
    reg_write(ADDR_STALLS, 32'hFFFF_FFFF);
    expect_shadow();
    reg_expect(ADDR_STATUS, STATUS_READY);
    reg_expect(ADDR_BLOCKS, 32'h0);

    // Check field widths
    $display("field widths");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFC);
    reg_write(ADDR_MU, 32'hFFFF_FFE3);
    reg_write(ADDR_ALPHA, 32'hFFFF_FFF7);
    reg_write(ADDR_DELTA, 32'h0);
    expect_shadow();
    reg_write(ADDR_DELTA, 32'hFFFF_FFFF);
    expect_shadow();

    // Configure block 0
    $display("configuration changes during blocks");
    reg_write(ADDR_CTRL, 32'h3);
    reg_write(ADDR_MU, 32'd4);
    reg_write(ADDR_ALPHA, 32'd2);
    reg_write(ADDR_DELTA, 32'd1000);
    config_from(0, shadow_config());
    start_traffic(2);
    wait_blocks_started(2, 12000);

    // Change from block 2, adaptation off
    reg_write(ADDR_MU, 32'd3);
    reg_write(ADDR_ALPHA, 32'd5);
    reg_write(ADDR_DELTA, 32'd50000);
    reg_write(ADDR_CTRL, 32'h1);
    config_from(2, shadow_config());
    start_traffic(3);
    wait_blocks_started(3, 12000);

    // Change from block 3, DELTA of 0
    reg_write(ADDR_CTRL, 32'h3);
    reg_write(ADDR_MU, 32'd6);
    reg_write(ADDR_DELTA, 32'd0);
    config_from(3, shadow_config());
    start_traffic(4);
    wait_blocks_started(4, 12000);

    // Clear RUN before block 4
    reg_write(ADDR_CTRL, 32'h2);
    reg_write(ADDR_ALPHA, 32'd0);
    config_from(4, shadow_config());
    start_traffic(5);
    wait_received(4, 12000);
    wait_cycles(3000);
    reg_expect(ADDR_BLOCKS, 32'd4);
    if (received[0] != 4 * 128)
      fail($sformatf("out0 sent %0d samples with RUN clear, expected 512", received[0]));
    reg_write(ADDR_CTRL, 32'h3);
    wait_blocks_started(5, 12000);
    start_traffic(6);
    wait_received(6, 12000);
    check_clear();
    expect_output_count(6);
    reg_expect(ADDR_BLOCKS, 32'd6);

    // Check stall counter
    reg_read(ADDR_STALLS, stalls);
    reg_read(ADDR_STALLS, data);
    $display("STALLS reads %0d", data);
    if (data < stalls)
      fail($sformatf("STALLS fell from %0d to %0d", stalls, data));
    expect_shadow();
  endtask

  // Largest step shift on strong tones
  // With n + mu above 28 a step is a few LSBs, and its lowest bit decides
  // whether a weight drops just below zero, where w16 reads -1 on a tone bin.
  task automatic run_large_step();
    localparam int BLOCKS = 8;
    traffic.level = 150;
    traffic.tone_level = 9000;
    bring_up();
    reg_write(ADDR_MU, 32'd31);
    config_from(0, shadow_config());
    start_traffic(BLOCKS);
    wait_received(BLOCKS, BLOCKS * 6000);
    check_clear();
    expect_output_count(BLOCKS);
    report_residual(0, BLOCKS);
  endtask

  // Check that every lockup latch holds while clk is high
  task automatic check_lockup(int cycles);
    logic [15:0] held;
    repeat (cycles) begin
      @(posedge clk);
      #(clk_period_ns / 8.0);
      held = scan_out;
      scan_in = 16'(behaviour.next());
      #(clk_period_ns / 4.0);
      if (scan_out !== held)
        fail($sformatf("scan_out moved from %h to %h while clk was high", held, scan_out));
      @(negedge clk);
      #(clk_period_ns / 4.0);
      scan_in = 16'(behaviour.next());
    end
  endtask

  // Pulse rst_n, raise START and bound the cycle of BIST_DONE
  // BIST_DONE rose after the acknowledge of the last STATUS read that
  // showed it low (first) and by that of the read that showed it high
  // (last), counted from the release of rst_n.
  task automatic bist_after_reset(output longint first, output longint last);
    longint released;
    pulse_resets(1'b1, 1'b0, 1'b0, 100.0, 0.0, 0.0);
    released = cycle;
    set_start(1'b1);
    wait_status(STATUS_BIST_DONE, STATUS_BIST_DONE, 20000);
    first = status_before_cycle - released;
    last = status_seen_cycle - released;
  endtask

  // Reset in test mode, in the middle of the transforms and of memory BIST
  task automatic run_test_mode();
    int reset_delays[] = '{0, 400, 900, 1500, 2200, 3000, 3800};
    bit [31:0] data;
    bit [31:0] status;
    longint start;
    longint plain_first;
    longint plain_last;
    longint cut_first;
    longint cut_last;

    bring_up();
    fork
      check_lockup(2000);
    join_none
    start_traffic(40);
    wait_received(2, 12000);
    check_clear();

    // Reset with test_mode high, which bypasses the synchronizers
    $display("rst_n with test_mode high");
    while (received[0] < 2 * 128 + 30)
      @(posedge clk);
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(3);
    #(clk_period_ns / 4.0);
    rst_n = 1'b0;
    reset_shadow();
    wait_cycles(4);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    wait_cycles(4);
    @(negedge clk);
    test_mode = 1'b0;
    start_traffic(3);
    wait_received(3, 20000);
    check_clear();
    expect_output_count(3);

    // Time memory BIST from a reset in idle
    wait_cycles(3000);
    set_start(1'b0);
    #(clk_period_ns / 4.0);
    bist_after_reset(plain_first, plain_last);
    $display("memory BIST done %0d to %0d cycles after rst_n in idle", plain_first, plain_last);

    // Reset at several points of block 1. A reset must stop every engine, so
    // memory BIST started right after it ends in the same cycle as after one
    // in idle: the two spans that the STATUS reads give must overlap. Four
    // cycles are allowed for the synchronizers between clk and reg_clk. A
    // link's transform engine left running by a lost reset ends the test
    // about 40 cycles later, and a read of STATUS takes about 16.
    foreach (reset_delays[p]) begin
      $display("rst_n %0d cycles after block 0 ends", reset_delays[p]);
      @(posedge clk);
      #(clk_period_ns / 4.0);
      pulse_resets(1'b1, 1'b0, 1'b0, 100.0, 0.0, 0.0);
      set_start(1'b0);
      start_traffic(40);
      wait_received(1, 12000);
      wait_cycles(reset_delays[p]);
      #(clk_period_ns / 4.0);
      bist_after_reset(cut_first, cut_last);
      $display("memory BIST done %0d to %0d cycles after this rst_n", cut_first, cut_last);
      if (cut_first >= plain_last + 4 || cut_last + 4 <= plain_first)
        fail($sformatf("memory BIST done %0d to %0d cycles after rst_n, against %0d to %0d after rst_n in idle",
                       cut_first, cut_last, plain_first, plain_last));
      @(posedge clk);
      #(clk_period_ns / 4.0);
      pulse_resets(1'b1, 1'b0, 1'b0, 100.0, 0.0, 0.0);
      start_traffic(2);
      wait_received(2, 20000);
      check_clear();
      expect_output_count(2);
    end

    // Reset while memory BIST runs
    $display("rst_n during memory BIST");
    set_start(1'b0);
    set_start(1'b1);
    start = update_cycle;
    wait_status(STATUS_HOLD, STATUS_HOLD, 1000);
    while (cycle < start + 2500)
      @(posedge clk);
    #(clk_period_ns / 4.0);
    pulse_resets(1'b1, 1'b0, 1'b0, 200.0, 0.0, 0.0);
    start_traffic(3);
    wait_received(3, 20000);
    check_clear();
    expect_output_count(3);
    reg_expect(ADDR_STATUS, STATUS_READY);
    load_instruction(IR_MBIST_STATUS);
    tap_scan(1'b0, 32, 32'h0, status);
    if (status !== 32'h0)
      fail($sformatf("MBIST_STATUS reads 0x%08h after rst_n cut the test, expected 0", status));
  endtask

  // Main

  initial begin
    static int watchdog_us = 2000;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    behaviour = new(seed * 7 + 1);
    traffic = new(seed);
    model = new();
    for (int i = 0; i < 4; i++)
      link_mismatches[i] = 0;
    for (int s = 0; s < 8; s++) begin
      sent[s] = 0;
      clear_pending[s] = 1'b1;
      clear_cycles[s] = 0;
    end
    reset_shadow();
    restart_streams();
    $display("test %s, seed %0d, clk period %0.2f ns", test_name, seed, clk_period_ns);

    // Start watchdog
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: the run did not end within %0d us", watchdog_us));
        finish_bench();
      end
    join_none

    case (test_name)
      "workload":      run_workload();
      "mbist":         run_mbist();
      "resets":        run_resets();
      "minimum_reset": run_minimum_resets();
      "random":        run_random();
      "slow_sink":     run_slow_sink();
      "silence":       run_silence();
      "bist_traffic":  run_bist_traffic();
      "registers":     run_registers();
      "large_step":    run_large_step();
      "test_mode":     run_test_mode();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
