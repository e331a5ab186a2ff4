module pulse_histogram (
  input  logic        clk,
  input  logic        rst,

  input  logic        loaded,
  input  logic [3:0]  clear_request,
  output logic [3:0]  clear_done,
  output logic        settled,

  input  logic        update_valid,
  input  logic [10:0] update_bin,

  input  logic        host_valid,
  input  logic [10:0] host_bin,

  input  logic        dump_start,
  input  logic        dump_allow,

  output logic        host_done,
  output logic        dump_done,
  output logic [31:0] read_data
);

  // Every bin carries an epoch bit beside its count. A clear flips the epoch in
  // one cycle, and a count whose epoch differs reads as zero. A sweep then
  // rewrites every bin in the current epoch before the next clear may flip it
  // again, so an old count never comes back.
  typedef enum logic [2:0] {NONE, UPDATE, SWEEP, HOST, DUMP} kind_t;

  logic [32:0] counts [2048];

  // Updates wait in a queue while a host read takes the issue slot. The
  // queue drains in every cycle without an update, and a channel's updates
  // are at least two cycles apart, so it holds one update at most.
  localparam int QUEUE = 8;

  logic [QUEUE-1:0][10:0] queue;
  logic [3:0]             queued;
  logic                   queue_pop;
  logic                   flip;

  always_ff @(posedge clk)
    if (rst) begin
      queued <= '0;
    end else if (flip) begin
      queued <= 4'(update_valid);
      queue[0] <= update_bin;
    end else begin
      queued <= queued - 4'(queue_pop) + 4'(update_valid && queued - 4'(queue_pop) < 4'(QUEUE));
      for (int i = 0; i < QUEUE; i++) begin
        if (queue_pop && i < QUEUE - 1)
          queue[i] <= queue[i+1];
        if (update_valid && 4'(i) == queued - 4'(queue_pop))
          queue[i] <= update_bin;
      end
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && !flip && update_valid && queued - 4'(queue_pop) == 4'(QUEUE))
      $error("pulse_histogram: update lost, queue full");
`endif

  // clears
  logic        epoch;
  logic        sweeping;
  logic        hard;
  logic [10:0] sweep_bin;
  logic        sweep_issue;
  logic        synced;
  logic [3:0]  seen;

  // Every clear written counts the request up by one, and each count acts as
  // a clear of its own, so a clear written while another is pending or in
  // progress acts after that one has completed.
  assign flip    = synced && !sweeping && loaded && clear_request != seen;
  assign settled = synced;

  // After reset the counts are unknown, so the first sweep writes zero without
  // reading. No update can arrive meanwhile, since a channel produces no event
  // in the first 4,096 samples of a run and the sweep ends within 2,048 cycles
  // plus one cycle for every window read.
  always_ff @(posedge clk)
    if (rst) begin
      epoch      <= 1'b0;
      sweeping   <= 1'b1;
      hard       <= 1'b1;
      sweep_bin  <= '0;
      synced     <= 1'b0;
      seen       <= '0;
      clear_done <= '0;
    end else begin
      if (flip) begin
        epoch     <= ~epoch;
        seen      <= seen + 1'b1;
        sweeping  <= 1'b1;
        sweep_bin <= '0;
      end else if (sweep_issue) begin
        sweep_bin <= sweep_bin + 1'b1;
        if (sweep_bin == 11'd2047) begin
          sweeping <= 1'b0;
          hard     <= 1'b0;
          if (synced)
            clear_done <= seen;
        end
      end
      if (!hard && !synced && loaded) begin
        synced     <= 1'b1;
        seen       <= clear_request;
        clear_done <= clear_request;
      end
    end

  // dump, every bin in order while the crossing has room
  logic        dumping;
  logic [10:0] dump_bin;
  logic        dump_issue;

  always_ff @(posedge clk)
    if (rst) begin
      dumping  <= 1'b0;
      dump_bin <= '0;
    end else if (dump_start) begin
      dumping  <= 1'b1;
      dump_bin <= '0;
    end else if (dump_issue) begin
      dump_bin <= dump_bin + 1'b1;
      if (dump_bin == 11'd2047)
        dumping <= 1'b0;
    end

  // issue: host read, update, sweep, dump
  kind_t       issue_kind;
  logic [10:0] issue_bin;
  logic        issue_fresh;

  always_comb begin
    issue_kind  = NONE;
    issue_bin   = sweep_bin;
    queue_pop   = 1'b0;
    sweep_issue = 1'b0;
    dump_issue  = 1'b0;
    if (host_valid) begin
      issue_kind = HOST;
      issue_bin  = host_bin;
    end else if (queued != '0) begin
      issue_kind = UPDATE;
      issue_bin  = queue[0];
      queue_pop  = 1'b1;
    end else if (sweeping) begin
      issue_kind  = SWEEP;
      sweep_issue = 1'b1;
    end else if (dumping && dump_allow) begin
      issue_kind = DUMP;
      issue_bin  = dump_bin;
      dump_issue = 1'b1;
    end
  end

  // bins that the clear after reset has not reached read as zero
  assign issue_fresh = hard && issue_bin >= sweep_bin;

  // stage 1, block RAM read
  kind_t       kind1;
  logic [10:0] bin1;
  logic        epoch1;
  logic        fresh1;
  logic [32:0] stored1;

  always_ff @(posedge clk)
    stored1 <= counts[issue_bin];

  always_ff @(posedge clk)
    if (rst) kind1 <= NONE;
    else     kind1 <= issue_kind;

  always_ff @(posedge clk) begin
    bin1   <= issue_bin;
    epoch1 <= epoch;
    fresh1 <= issue_fresh;
  end

  // stage 2, read data registered, forwarding matches found
  kind_t       kind2;
  logic [10:0] bin2;
  logic        epoch2;
  logic        fresh2;
  logic [32:0] stored2;
  logic [2:0]  match2;

  logic        write3;
  logic [10:0] bin3;
  logic [32:0] value3;
  logic        write4;
  logic [10:0] bin4;
  logic [32:0] value4;
  logic [32:0] value5;

  always_ff @(posedge clk)
    if (rst) kind2 <= NONE;
    else     kind2 <= kind1;

  // The read of an item misses the writes of the three items issued just
  // before it, the last of which lands in the same cycle as the read. Their
  // results are taken from the write stage and its two history registers.
  always_ff @(posedge clk) begin
    bin2      <= bin1;
    epoch2    <= epoch1;
    fresh2    <= fresh1;
    stored2   <= stored1;
    match2[0] <= (kind2 == UPDATE || kind2 == SWEEP) && bin2 == bin1;
    match2[1] <= write3 && bin3 == bin1;
    match2[2] <= write4 && bin4 == bin1;
  end

  // stage 3, count
  logic [32:0] source;
  logic [31:0] count;
  logic [31:0] result;

  always_comb begin
    source = stored2;
    if (match2[0])      source = value3;
    else if (match2[1]) source = value4;
    else if (match2[2]) source = value5;
  end

  assign count  = (source[32] == epoch2 && !fresh2) ? source[31:0] : '0;
  assign result = (kind2 == UPDATE && count != '1) ? count + 1'b1 : count;

  always_ff @(posedge clk)
    if (rst) begin
      write3    <= 1'b0;
      write4    <= 1'b0;
      host_done <= 1'b0;
      dump_done <= 1'b0;
    end else begin
      write3    <= kind2 == UPDATE || kind2 == SWEEP;
      write4    <= write3;
      host_done <= kind2 == HOST;
      dump_done <= kind2 == DUMP;
    end

  always_ff @(posedge clk) begin
    bin3      <= bin2;
    value3    <= {epoch2, result};
    bin4      <= bin3;
    value4    <= value3;
    value5    <= value4;
    read_data <= count;
  end

  // stage 4, write
  always_ff @(posedge clk)
    if (write3)
      counts[bin3] <= value3;

endmodule
