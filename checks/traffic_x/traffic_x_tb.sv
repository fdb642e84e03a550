`timescale 1ps/1fs

module traffic_x_tb;

  localparam real CORE_HIGH = 483.933;
  localparam real CORE_LOW = 483.934;
  localparam real APB_HALF = 5000.0;
  localparam real APB_OFFSET = 3117.0;
  localparam real CH_DELAY = 200.0;
  localparam real APB_DELAY = 1000.0;

  // release margin in core cycles: four flops of the reset synchronizer in the slowest domain,
  // the clear sweep of 256 core cycles and room for the configuration load
  localparam int SETTLE_CYCLES = 4 * 11 + 256 + 64;
  localparam int ASSERT_CYCLES = 120;
  localparam int FIRST_SYMBOL_LIMIT = 2000;
  localparam int CHECK_CYCLES = 8000;
  localparam int APB_TIMEOUT = 200;

  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] SEG_LOCK_LO = 12'h040;
  localparam logic [11:0] DROP = 12'h100;

  localparam int OUTPUTS = 10;

  logic core_clk = 1'b0;
  logic eq_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_eq_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic [11:0] ch_i = '0;
  logic [11:0] ch_q = '0;
  logic [5:0] ch_slot = '0;
  logic ch_valid = 1'b0;
  logic [9:0] sym_value;
  logic [5:0] sym_slot;
  logic sym_valid;
  logic sym_seg_sync;
  logic sym_field_sync;
  logic sym_lock;
  logic [9:0] pe_value = '0;
  logic [5:0] pe_slot = '0;
  logic pe_valid = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  lammergeier_sfe dut (.*);

  // clocks
  // eq_clk toggles on every core rising edge, so its rising edges fall on every second one
  initial begin
    forever begin
      #(CORE_LOW);
      core_clk = 1'b1;
      eq_clk = !eq_clk;
      #(CORE_HIGH);
      core_clk = 1'b0;
    end
  end

  // apb_clk is asynchronous, so its edges start off the core grid
  initial begin
    #(APB_OFFSET);
    forever begin
      apb_clk = 1'b1;
      #(APB_HALF);
      apb_clk = 1'b0;
      #(APB_HALF);
    end
  end

  // channel samples
  // xorshift32 with a fixed seed, so every run sees the same samples
  int unsigned random_state = 32'h2545_F491;
  bit traffic = 1'b0;

  always @(posedge core_clk) begin
    if (traffic) begin
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      #(CH_DELAY);
      ch_slot = (ch_valid && ch_slot != 6'd47) ? ch_slot + 6'd1 : 6'd0;
      ch_valid = 1'b1;
      ch_i = random_state[11:0];
      ch_q = random_state[23:12];
    end
  end

  // outputs
  logic [OUTPUTS-1:0] unknown;

  assign unknown[0] = $isunknown(sym_valid);
  assign unknown[1] = $isunknown(sym_slot);
  assign unknown[2] = $isunknown(sym_value);
  assign unknown[3] = $isunknown(sym_seg_sync);
  assign unknown[4] = $isunknown(sym_field_sync);
  assign unknown[5] = $isunknown(sym_lock);
  assign unknown[6] = $isunknown(apb_prdata);
  assign unknown[7] = $isunknown(apb_pready);
  assign unknown[8] = $isunknown(apb_pslverr);
  assign unknown[9] = $isunknown(scan_out);

  function automatic string output_name(input int k);
    case (k)
      0: return "sym_valid";
      1: return "sym_slot";
      2: return "sym_value";
      3: return "sym_seg_sync";
      4: return "sym_field_sync";
      5: return "sym_lock";
      6: return "apb_prdata";
      7: return "apb_pready";
      8: return "apb_pslverr";
      default: return "scan_out";
    endcase
  endfunction

  // sampling on every core falling edge from the first symbol on
  bit checking = 1'b0;
  realtime first_symbol = -1.0;
  realtime first_unknown = -1.0;
  string first_name = "";
  int cycles = 0;
  int symbols = 0;
  int seg_syncs = 0;
  int field_syncs = 0;
  int failures = 0;
  int misses [OUTPUTS];

  initial begin
    for (int k = 0; k < OUTPUTS; k++) begin
      misses[k] = 0;
    end
  end

  always @(negedge core_clk) begin
    if (!checking && sym_valid === 1'b1) begin
      checking = 1'b1;
      first_symbol = $realtime;
    end
    if (checking) begin
      cycles++;

      // eq_clk is high in the first core cycle of each eq cycle, so a symbol counts once
      if (eq_clk && sym_valid === 1'b1) begin
        symbols++;
        if (sym_seg_sync === 1'b1) seg_syncs++;
        if (sym_field_sync === 1'b1) field_syncs++;
      end

      for (int k = 0; k < OUTPUTS; k++) begin
        if (unknown[k]) begin
          misses[k]++;
          failures++;
          if (misses[k] == 1) begin
            $display("traffic_x: %s unknown at %0.3f ns, %0.3f ns after the first symbol", output_name(k),
                     $realtime / 1000.0, ($realtime - first_symbol) / 1000.0);
          end
          if (first_unknown < 0) begin
            first_unknown = $realtime;
            first_name = output_name(k);
          end
        end
      end
    end
  end

  // APB reads
  // reads only, so the registers keep their reset values
  logic [31:0] read_data;
  bit read_error;
  int reads = 0;
  int read_errors = 0;

  task automatic apb_read(input logic [11:0] address);
    int waits;
    @(posedge apb_clk);
    #(APB_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_clk);
    #(APB_DELAY);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
      if (waits > APB_TIMEOUT) begin
        $fatal(1, "traffic_x: FAIL, no apb_pready within %0d apb_clk cycles of a read of 0x%03h", APB_TIMEOUT,
               address);
      end
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    read_error = apb_pslverr;
    #(APB_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    reads++;
    if (read_error !== 1'b0) begin
      read_errors++;
      $display("traffic_x: read of 0x%03h at %0.3f ns gave apb_pslverr %b", address, $realtime / 1000.0, read_error);
    end
  endtask

  // lock bits and drop counts over and over while the samples run
  bit polling = 1'b0;
  bit polled = 1'b0;

  initial begin
    int slot;
    slot = 0;
    wait (polling);
    while (polling) begin
      apb_read(STATUS);
      for (int k = 0; k < 4 && polling; k++) begin
        apb_read(SEG_LOCK_LO + 12'(4 * k));
      end
      if (polling) begin
        apb_read(DROP + 12'(4 * slot));
        slot = (slot + 1) % 48;
      end
    end
    polled = 1'b1;
  end

  // run
  realtime release_time = 0.0;
  realtime traffic_time = 0.0;
  logic [31:0] status_end;

  initial begin
    repeat (ASSERT_CYCLES) @(posedge core_clk);
    #(200.0);
    rst_apb_n = 1'b1;
    rst_eq_n = 1'b1;
    rst_core_n = 1'b1;
    release_time = $realtime;
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    // the sweep must be over before the first valid sample
    apb_read(STATUS);
    if (read_data[3:2] !== 2'b00) begin
      $fatal(1, "traffic_x: FAIL, STATUS reads 0x%08h after %0d core cycles, CORE_RESET or SWEEP_BUSY still set",
             read_data, SETTLE_CYCLES);
    end

    @(posedge core_clk);
    traffic = 1'b1;
    traffic_time = $realtime;
    polling = 1'b1;
    for (int n = 0; n < FIRST_SYMBOL_LIMIT && !checking; n++) begin
      @(posedge core_clk);
    end
    if (!checking) begin
      $fatal(1, "traffic_x: FAIL, no sym_valid within %0d core cycles of the first valid sample",
             FIRST_SYMBOL_LIMIT);
    end
    while (cycles < CHECK_CYCLES) @(posedge core_clk);
    polling = 1'b0;
    wait (polled);
    apb_read(STATUS);
    status_end = read_data;
    checking = 1'b0;

    $display("traffic_x: resets released at %0.3f ns, samples from %0.3f ns, first symbol at %0.3f ns",
             release_time / 1000.0, traffic_time / 1000.0, first_symbol / 1000.0);
    $display("traffic_x: %0d symbols (%0d segment syncs, %0d field syncs), %0d APB reads, STATUS 0x%08h at the end",
             symbols, seg_syncs, field_syncs, reads, status_end);
    $display("traffic_x: %-15s %s", "output", "unknown samples");
    for (int k = 0; k < OUTPUTS; k++) begin
      $display("traffic_x: %-15s %0d", output_name(k), misses[k]);
    end

    if (failures != 0) begin
      $fatal(1, "traffic_x: FAIL, %s unknown first at %0.3f ns, %0d unknown samples in %0d cycles", first_name,
             first_unknown / 1000.0, failures, cycles);
    end
    // skips of the timing loop take a symbol now and then, so the floor stands well below one per eq_clk cycle
    if (4 * symbols < 3 * (cycles / 2)) begin
      $fatal(1, "traffic_x: FAIL, %0d symbols in %0d core cycles, below three quarters of one per eq_clk cycle",
             symbols, cycles);
    end
    if (read_errors != 0) begin
      $fatal(1, "traffic_x: FAIL, %0d APB reads gave an error", read_errors);
    end
    if (status_end[4] !== 1'b1 || status_end[0] !== 1'b0) begin
      $fatal(1, "traffic_x: FAIL, STATUS 0x%08h at the end, the slot counter is not aligned to the samples",
             status_end);
    end
    $display("traffic_x: PASS, %0d symbols seen and every output known in all %0d core cycles checked", symbols,
             cycles);
    $finish;
  end

endmodule
