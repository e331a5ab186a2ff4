`timescale 1ns / 1ps

module sdram_model #(
  parameter int  CAS_LATENCY = 3,
  // assumed figures of a 2.5 V I/O, -7 class part at CAS latency 3
  parameter real T_AC_NS = 5.4,
  parameter real T_OH_NS = 2.7,
  parameter real T_HZ_NS = 5.4,
  parameter real T_IS_NS = 1.5,
  parameter real T_IH_NS = 0.8,
  parameter real T_RCD_NS = 20.0,
  parameter real T_RP_NS = 20.0,
  parameter real T_RAS_NS = 42.0,
  parameter real T_RAS_MAX_NS = 120000.0,
  parameter real T_RC_NS = 63.0,
  parameter real T_RRD_NS = 14.0,
  parameter real T_RFC_NS = 66.0,
  parameter real T_WR_NS = 14.0,
  parameter int  T_MRD_CYCLES = 2,
  parameter real POWER_UP_NS = 100000.0,
  parameter int  INIT_REFRESHES = 2,
  parameter real REFRESH_WINDOW_NS = 64.0e6,
  parameter int  REFRESH_COUNT = 8192,
  // board and input path from the clock pin to the capture register of the reader,
  // added to tAC, tOH and tHZ of every read word
  parameter real DQ_DELAY_NS = 0.0,
  // Read words come this many cycles later than CAS latency gives. It stands in for a
  // reader built for a longer latency and is 0 for the timing of the part.
  parameter int  LATE_READ_CYCLES = 0,
  // A missed refresh deadline followed by a complete initialization, or a mode register
  // write with every bank idle, is taken as a reset of the controller: it is reported with a NOTE line, counted in
  // reinitializations and every stored word is discarded. Off, it is an ERROR.
  parameter bit  RESET_EXCEPTION = 0,
  // room for this many written words, two to the power
  parameter int  STORE_LOG2 = 18
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq,

  output int          errors,
  output int          refreshes,
  output int          reinitializations,
  output int          words_written,
  output int          words_read,
  output int          unwritten_reads
);

  localparam real EPSILON = 0.001;
  localparam real T_REFI_NS = REFRESH_WINDOW_NS / REFRESH_COUNT;

  // the late read cycles can be set at run time, so one build serves both timings
  int late_read_cycles = LATE_READ_CYCLES;
  initial
    if ($value$plusargs("sdram_late_read_cycles=%d", late_read_cycles))
      $display("NOTE sdram_model: read words %0d cycles later than CAS latency gives", late_read_cycles);

  // Written words only, in a hash table with linear probing, since Icarus
  // Verilog has no associative arrays.
  localparam int STORE_SIZE = 2 ** STORE_LOG2;
  bit          stored [STORE_SIZE];
  logic [23:0] stored_key [STORE_SIZE];
  logic [31:0] stored_word [STORE_SIZE];
  int          stored_count = 0;

  initial
    for (int i = 0; i < STORE_SIZE; i++)
      stored[i] = 1'b0;

  function automatic int slot_of(input logic [23:0] key);
    logic [31:0] hash;
    int slot;
    hash = {8'h00, key} * 32'h9E37_79B1;
    slot = int'(hash >> (32 - STORE_LOG2));
    while (stored[slot] && stored_key[slot] != key)
      slot = (slot + 1) % STORE_SIZE;
    return slot;
  endfunction

  // drive of the read data
  logic [31:0] drive_value = '0;
  logic [3:0]  drive_enable = '0;
  bit          reinitializations_pending = 1'b0;
  real         missed_time = 0.0;

  for (genvar lane = 0; lane < 4; lane++) begin : byte_lane
    assign dq[8*lane +: 8] = drive_enable[lane] ? drive_value[8*lane +: 8] : 'z;
  end

  // initialization
  typedef enum {POWER_UP, WAIT_PRECHARGE, WAIT_REFRESH, READY, LOST} init_t;
  init_t init_state = POWER_UP;
  int    init_refresh_count = 0;
  bit    mode_loaded = 1'b0;
  int    mode_latency = 0;

  // bank state
  bit          open_row [4];
  logic [12:0] active_row [4];
  real         activate_time [4];
  real         precharge_time [4];
  real         write_time [4];
  real         last_activate = -1.0e9;
  real         refresh_time = -1.0e9;
  real         mode_edge = -1;
  real         deadline = 0.0;
  bit          refresh_armed = 1'b0;

  // clock and pins
  real    edge_time = -1.0e9;
  real    period = 10.0;
  longint edge_count = 0;
  longint mode_edge_count = -100;
  bit     cke_previous = 1'b0;
  real    pins_changed = -1.0e9;
  real    dq_changed = -1.0e9;
  bit     write_edge = 1'b0;

  // read pipeline, one slot per clock edge, slot 0 is the word due at the next edge
  bit          read_pending [8];
  logic [31:0] read_word [8];
  logic [3:0]  dqm_delayed [2];

  initial begin
    errors = 0;
    refreshes = 0;
    reinitializations = 0;
    words_written = 0;
    words_read = 0;
    unwritten_reads = 0;
    for (int b = 0; b < 4; b++) begin
      open_row[b] = 1'b0;
      active_row[b] = '0;
      activate_time[b] = -1.0e9;
      precharge_time[b] = -1.0e9;
      write_time[b] = -1.0e9;
    end
    for (int s = 0; s < 8; s++) begin
      read_pending[s] = 1'b0;
      read_word[s] = '0;
    end
    dqm_delayed[0] = '0;
    dqm_delayed[1] = '0;
  end

  task automatic violation(input string text);
    errors++;
    $display("ERROR sdram_model at %0.3f ns: %s", $realtime, text);
  endtask

  function automatic logic [23:0] word_key(input logic [1:0] bank, input logic [12:0] row, input logic [8:0] column);
    return {bank, row, column};
  endfunction

  // input setup and hold at the pins
  initial forever begin
    @(cke, ras_n, cas_n, we_n, ba, a, dqm);
    if ($realtime - edge_time < T_IH_NS - EPSILON && edge_count > 0)
      violation($sformatf("command or address changed %0.3f ns after the clock edge (tIH %0.1f ns)",
                          $realtime - edge_time, T_IH_NS));
    pins_changed = $realtime;
  end

  initial forever begin
    @(dq);
    if (drive_enable == 4'h0) begin
      if (write_edge && $realtime - edge_time < T_IH_NS - EPSILON)
        violation($sformatf("write data changed %0.3f ns after the clock edge (tIH %0.1f ns)",
                            $realtime - edge_time, T_IH_NS));
      dq_changed = $realtime;
    end else if ((dq ^ drive_value) & {{8{drive_enable[3]}}, {8{drive_enable[2]}}, {8{drive_enable[1]}},
                                        {8{drive_enable[0]}}})
      violation("DQ driven by the controller while the SDRAM drives read data");
  end

  task automatic discard_contents(input string cause);
    for (int i = 0; i < STORE_SIZE; i++)
      stored[i] = 1'b0;
    stored_count = 0;
    for (int b = 0; b < 4; b++)
      open_row[b] = 1'b0;
    init_state = LOST;
    init_refresh_count = 0;
    mode_loaded = 1'b0;
    refresh_armed = 1'b0;
    $display("NOTE sdram_model at %0.3f ns: %s, contents discarded until a new initialization", $realtime, cause);
  endtask

  // every rule is checked against the time at which the command is sampled
  task automatic command(input real now);
    logic [2:0] code;
    logic [1:0] bank;
    string kind;
    code = {ras_n, cas_n, we_n};
    bank = ba;
    kind = code[0] ? "read" : "write";

    if (code != 3'b111 && init_state == POWER_UP && now < POWER_UP_NS)
      violation($sformatf("command %b during the power-up wait of %0.0f ns", code, POWER_UP_NS));

    // after a missed refresh only a new initialization may follow
    if (code != 3'b111 && init_state == LOST && !(code == 3'b010 && a[10])) begin
      violation($sformatf("refresh deadline missed at %0.3f ns, and command %b followed without a new initialization",
                          missed_time, code));
      init_state = READY;
      refresh_armed = 1'b1;
      deadline = now + T_REFI_NS;
      reinitializations_pending = 1'b0;
    end

    case (code)
      3'b111: ;

      // activate
      3'b011: begin
        if (init_state != READY)
          violation("activate before the initialization was finished");
        if (open_row[bank])
          violation($sformatf("activate to bank %0d, which has row %0d open", bank, active_row[bank]));
        if (now - precharge_time[bank] < T_RP_NS - EPSILON)
          violation($sformatf("activate %0.3f ns after precharge of bank %0d (tRP %0.1f ns)",
                              now - precharge_time[bank], bank, T_RP_NS));
        if (now - activate_time[bank] < T_RC_NS - EPSILON)
          violation($sformatf("activate %0.3f ns after the last activate of bank %0d (tRC %0.1f ns)",
                              now - activate_time[bank], bank, T_RC_NS));
        if (now - last_activate < T_RRD_NS - EPSILON)
          violation($sformatf("activate %0.3f ns after an activate of another bank (tRRD %0.1f ns)",
                              now - last_activate, T_RRD_NS));
        if (now - refresh_time < T_RFC_NS - EPSILON)
          violation($sformatf("activate %0.3f ns after refresh (tRFC %0.1f ns)", now - refresh_time, T_RFC_NS));
        if (edge_count - mode_edge_count < T_MRD_CYCLES)
          violation("activate within tMRD of the mode register write");
        open_row[bank] = 1'b1;
        active_row[bank] = a;
        activate_time[bank] = now;
        last_activate = now;
      end

      // read and write
      3'b101, 3'b100: begin
        if (!open_row[bank])
          violation($sformatf("%s to bank %0d, which has no open row", kind, bank));
        else begin
          if (now - activate_time[bank] < T_RCD_NS - EPSILON)
            violation($sformatf("%s %0.3f ns after activate of bank %0d (tRCD %0.1f ns)", kind,
                                now - activate_time[bank], bank, T_RCD_NS));
          if (code[0])
            read_column(now, bank);
          else
            write_column(now, bank);
          if (a[10]) begin
            violation("auto precharge is not modeled");
            open_row[bank] = 1'b0;
            precharge_time[bank] = now;
          end
        end
      end

      // precharge, A10 for every bank
      3'b010: begin
        for (int b = 0; b < 4; b++)
          if (a[10] || b == int'(bank)) begin
            if (open_row[b]) begin
              if (now - activate_time[b] < T_RAS_NS - EPSILON)
                violation($sformatf("precharge %0.3f ns after activate of bank %0d (tRAS %0.1f ns)",
                                    now - activate_time[b], b, T_RAS_NS));
              if (now - write_time[b] < T_WR_NS - EPSILON)
                violation($sformatf("precharge %0.3f ns after the last write of bank %0d (tWR %0.1f ns)",
                                    now - write_time[b], b, T_WR_NS));
            end
            open_row[b] = 1'b0;
            precharge_time[b] = now;
          end
        if (a[10] && (init_state == POWER_UP || init_state == WAIT_PRECHARGE || init_state == LOST)) begin
          init_state = WAIT_REFRESH;
          init_refresh_count = 0;
        end
      end

      // auto refresh
      3'b001: begin
        for (int b = 0; b < 4; b++) begin
          if (open_row[b])
            violation($sformatf("refresh while bank %0d has row %0d open", b, active_row[b]));
          if (now - precharge_time[b] < T_RP_NS - EPSILON)
            violation($sformatf("refresh %0.3f ns after precharge of bank %0d (tRP %0.1f ns)",
                                now - precharge_time[b], b, T_RP_NS));
        end
        if (now - refresh_time < T_RFC_NS - EPSILON)
          violation($sformatf("refresh %0.3f ns after refresh (tRFC %0.1f ns)", now - refresh_time, T_RFC_NS));
        if (now - activate_time[0] < T_RC_NS - EPSILON || now - activate_time[1] < T_RC_NS - EPSILON
            || now - activate_time[2] < T_RC_NS - EPSILON || now - activate_time[3] < T_RC_NS - EPSILON)
          violation("refresh within tRC of an activate");
        if (init_state == POWER_UP || init_state == WAIT_PRECHARGE || init_state == LOST)
          violation("refresh before the precharge of every bank at initialization");
        refresh_time = now;
        refreshes++;
        if (init_state == WAIT_REFRESH)
          init_refresh_count++;
        // credit for early refreshes is limited to one refresh window
        if (refresh_armed) begin
          deadline = deadline + T_REFI_NS;
          if (deadline > now + REFRESH_WINDOW_NS)
            deadline = now + REFRESH_WINDOW_NS;
        end
      end

      // load mode register
      3'b000: begin
        for (int b = 0; b < 4; b++)
          if (open_row[b])
            violation($sformatf("mode register write while bank %0d is open", b));
        if (now - refresh_time < T_RFC_NS - EPSILON)
          violation("mode register write within tRFC of a refresh");
        if (a[2:0] != 3'b000)
          violation($sformatf("burst length code %b, only single-word bursts are modeled", a[2:0]));
        if (a[3])
          violation("interleaved burst order is not modeled");
        if (int'(a[6:4]) != CAS_LATENCY)
          violation($sformatf("CAS latency %0d written, the timing figures are those of CAS latency %0d",
                              a[6:4], CAS_LATENCY));
        if (a[12:7] != '0)
          violation($sformatf("mode register bits 12:7 = %b, expected zero", a[12:7]));
        mode_latency = int'(a[6:4]);
        mode_loaded = 1'b1;
        mode_edge_count = edge_count;
        if (init_state == WAIT_REFRESH) begin
          if (init_refresh_count < INIT_REFRESHES)
            violation($sformatf("mode register written after %0d of %0d initialization refreshes",
                                init_refresh_count, INIT_REFRESHES));
          if (reinitializations_pending) begin
            reinitializations++;
            reinitializations_pending = 1'b0;
            $display("NOTE sdram_model at %0.3f ns: initialization %0d after a reset finished", now,
                     reinitializations);
          end
          init_state = READY;
          refresh_armed = 1'b1;
          deadline = now + T_REFI_NS;
        end else if (RESET_EXCEPTION && !(open_row[0] || open_row[1] || open_row[2] || open_row[3])) begin
          // A controller reset within the refresh credit misses no deadline, so it shows only as a
          // second initialization.
          for (int i = 0; i < STORE_SIZE; i++)
            stored[i] = 1'b0;
          stored_count = 0;
          reinitializations++;
          deadline = now + T_REFI_NS;
          $display("NOTE sdram_model at %0.3f ns: mode register written again with every bank idle, %s", now,
                   "taken as a reset of the controller, contents discarded");
        end else
          violation("mode register written outside the initialization sequence");
      end

      default: violation($sformatf("command %b (burst terminate) is not expected", code));
    endcase
  endtask

  task automatic write_column(input real now, input logic [1:0] bank);
    logic [23:0] key;
    logic [31:0] word;
    int slot;
    if (now - dq_changed < T_IS_NS - EPSILON)
      violation($sformatf("write data changed %0.3f ns before the clock edge (tIS %0.1f ns)", now - dq_changed,
                          T_IS_NS));
    if (drive_enable != 4'h0)
      violation("write while the SDRAM still drives read data");
    key = word_key(bank, active_row[bank], a[8:0]);
    slot = slot_of(key);
    word = stored[slot] ? stored_word[slot] : 32'h0;
    for (int lane = 0; lane < 4; lane++)
      if (!dqm[lane])
        word[8*lane +: 8] = dq[8*lane +: 8];
    if ((^dq) === 1'bx && dqm != 4'hF)
      violation($sformatf("write data %h not driven", dq));
    if (!stored[slot]) begin
      if (stored_count >= STORE_SIZE - 1)
        violation($sformatf("more than %0d words written, raise STORE_LOG2", STORE_SIZE - 1));
      else begin
        stored[slot] = 1'b1;
        stored_key[slot] = key;
        stored_count++;
      end
    end
    stored_word[slot] = word;
    write_time[bank] = now;
    write_edge = 1'b1;
    words_written++;
  endtask

  task automatic read_column(input real now, input logic [1:0] bank);
    logic [23:0] key;
    int slot, place;
    key = word_key(bank, active_row[bank], a[8:0]);
    place = slot_of(key);
    slot = mode_latency - 2 + late_read_cycles;
    if (!stored[place])
      unwritten_reads++;
    read_pending[slot] = 1'b1;
    read_word[slot] = stored[place] ? stored_word[place] : 32'hDEAD0000 | 32'(key[15:0]);
    words_read++;
  endtask

  // Read words leave tAC after the edge before the one that samples them and
  // hold tOH past it. Between those times the pins carry an unrelated value,
  // so a capture at the wrong time is seen as wrong data.
  task automatic schedule_output(input bit ending, input logic [3:0] starting, input logic [31:0] word);
    fork
      begin
        #(T_OH_NS + DQ_DELAY_NS);
        if (ending)
          drive_value = ~drive_value;
        #(T_AC_NS - T_OH_NS);
        if (starting != 4'h0) begin
          drive_value = word;
          drive_enable = starting;
        end else if (ending) begin
          #(T_HZ_NS - T_AC_NS);
          drive_enable = 4'h0;
        end
      end
    join_none
  endtask

  always @(posedge clk) begin
    real now;
    bit ending;
    logic [3:0] starting;
    logic [31:0] word;
    now = $realtime;
    if (edge_count > 0)
      period = now - edge_time;
    edge_time = now;
    edge_count++;
    write_edge = 1'b0;

    if (now - pins_changed < T_IS_NS - EPSILON)
      violation($sformatf("command or address changed %0.3f ns before the clock edge (tIS %0.1f ns)",
                          now - pins_changed, T_IS_NS));

    // refresh deadline
    if (refresh_armed && now > deadline + EPSILON) begin
      if (RESET_EXCEPTION) begin
        reinitializations_pending = 1'b1;
        missed_time = now;
        discard_contents($sformatf("refresh deadline missed by %0.3f ns, taken as a controller reset",
                                   now - deadline));
      end else begin
        violation($sformatf("refresh deadline missed (%0d refreshes per %0.0f ns)", REFRESH_COUNT,
                            REFRESH_WINDOW_NS));
        deadline = now + T_REFI_NS;
      end
    end

    // row open too long
    for (int b = 0; b < 4; b++)
      if (open_row[b] && now - activate_time[b] > T_RAS_MAX_NS) begin
        violation($sformatf("row of bank %0d open for more than tRAS(max) %0.0f ns", b, T_RAS_MAX_NS));
        activate_time[b] = now;
      end

    // read data of the word due at the coming edge
    ending = drive_enable != 4'h0;
    starting = read_pending[0] ? ~dqm_delayed[0] : 4'h0;
    word = read_word[0];
    for (int s = 0; s < 7; s++) begin
      read_pending[s] = read_pending[s+1];
      read_word[s] = read_word[s+1];
    end
    read_pending[7] = 1'b0;

    // commands count only when CKE was high at the edge before
    if (cke_previous && cke !== 1'b0) begin
      // a reduction rather than $isunknown, which Icarus Verilog gets wrong on a concatenation
      if ((^{ras_n, cas_n, we_n}) === 1'bx)
        violation("command pins unknown with CKE high");
      else
        command(now);
    end
    cke_previous = cke;
    dqm_delayed[1] = dqm_delayed[0];
    dqm_delayed[0] = dqm;

    if (ending || starting != 4'h0)
      schedule_output(ending, starting, word);
  end

endmodule
