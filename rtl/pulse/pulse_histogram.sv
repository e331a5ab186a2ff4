module pulse_histogram (
  input  logic        clk,
  input  logic        rst,
  input  logic        unit_rst,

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
  //
  // The counts, the epoch, a sweep and the writes in flight take no reset and
  // start from their configuration values, so a spectrum outlives a lost
  // sample clock. The processing reset only ends dumps and window reads and
  // holds the clears until the settings are copied again. A unit reset also
  // restarts the count of clears, as it does in sys_clk.
  logic [32:0] counts [2048];

`ifndef SYNTHESIS
  // block RAM is zero after configuration
  initial
    for (int i = 0; i < 2048; i++)
      counts[i] = '0;
`endif

  // An update waits one cycle in a register of its own, and one more while a
  // window read takes the issue slot. A channel's updates are at least two
  // cycles apart and window reads are many cycles apart, so one register holds
  // every update.
  logic        waiting = 1'b0;
  logic [10:0] waiting_bin;
  logic        take_update;
  logic        flip;

  always_ff @(posedge clk)
    waiting <= update_valid || (waiting && !take_update && !flip);

  always_ff @(posedge clk)
    if (update_valid)
      waiting_bin <= update_bin;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!flip && update_valid && waiting && !take_update)
      $error("pulse_histogram: update lost, another one is waiting");
`endif

  // clears
  logic        epoch = 1'b0;
  logic        sweeping = 1'b0;
  logic [10:0] sweep_bin = '0;
  logic        sweep_issue;
  logic        synced;
  logic [3:0]  seen;

  // Every clear written counts the request up by one, and each count acts as
  // a clear of its own, so a clear written while another is pending or in
  // progress acts after that one has completed. A clear written while the
  // processing domain is held acts after the release.
  assign flip    = synced && !sweeping && loaded && clear_request != seen;
  assign settled = synced;

  always_ff @(posedge clk)
    if (flip) begin
      epoch     <= ~epoch;
      sweeping  <= 1'b1;
      sweep_bin <= '0;
    end else if (sweep_issue) begin
      sweep_bin <= sweep_bin + 1'b1;
      if (sweep_bin == 11'd2047)
        sweeping <= 1'b0;
    end

  always_ff @(posedge clk)
    if (unit_rst) begin
      seen       <= '0;
      clear_done <= '0;
    end else begin
      if (flip)
        seen <= seen + 1'b1;
      if (sweep_issue && sweep_bin == 11'd2047)
        clear_done <= seen;
    end

  always_ff @(posedge clk)
    if (rst) synced <= 1'b0;
    else     synced <= synced || loaded;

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

  // issue: window read, update, sweep, dump
  logic [10:0] issue_bin;

  assign take_update = waiting && !host_valid;
  assign sweep_issue = sweeping && !waiting && !host_valid;
  assign dump_issue  = dumping && dump_allow && !sweeping && !waiting && !host_valid;

  always_comb
    if (host_valid)      issue_bin = host_bin;
    else if (waiting)    issue_bin = waiting_bin;
    else if (dump_issue) issue_bin = dump_bin;
    else                 issue_bin = sweep_bin;

  // stage 1, block RAM read
  logic        write1 = 1'b0;
  logic        update1 = 1'b0;
  logic        host1;
  logic        dump1;
  logic        epoch1;
  logic [10:0] bin1;
  logic [32:0] stored1;

  always_ff @(posedge clk)
    stored1 <= counts[issue_bin];

  always_ff @(posedge clk) begin
    write1  <= take_update || sweep_issue;
    update1 <= take_update;
  end

  always_ff @(posedge clk)
    if (rst) begin
      host1 <= 1'b0;
      dump1 <= 1'b0;
    end else begin
      host1 <= host_valid;
      dump1 <= dump_issue;
    end

  // The read of an item misses the writes of the two items issued just before
  // it, the older of which lands in the same cycle as the read. The newest of
  // them with the same bin gives the count instead, or zero if it belongs to
  // the epoch before a clear. The older one is compared at issue, the newer one
  // a cycle later.
  logic        write2 = 1'b0;
  logic        epoch2;
  logic [10:0] bin2;
  logic        older1;
  logic        older_epoch1;
  logic        newer;
  logic        older;
  logic        use_older;

  always_ff @(posedge clk) begin
    bin1         <= issue_bin;
    epoch1       <= epoch;
    older1       <= write2 && bin2 == issue_bin;
    older_epoch1 <= epoch2;
  end

  assign newer     = write2 && bin2 == bin1;
  assign older     = !newer && older1;
  assign use_older = older && older_epoch1 == epoch1;

  // stage 2, the count before the item: the older write in flight, or the
  // block RAM word in the item's epoch
  logic        update2 = 1'b0;
  logic        host2;
  logic        dump2;
  logic        use_newer2;
  logic [31:0] base2;
  logic [31:0] value3;

  always_ff @(posedge clk) begin
    write2  <= write1;
    update2 <= update1;
  end

  always_ff @(posedge clk)
    if (rst) begin
      host2 <= 1'b0;
      dump2 <= 1'b0;
    end else begin
      host2 <= host1;
      dump2 <= dump1;
    end

  always_ff @(posedge clk) begin
    bin2       <= bin1;
    epoch2     <= epoch1;
    use_newer2 <= newer && epoch2 == epoch1;
    if (!use_older && ((newer && epoch2 != epoch1) || older || stored1[32] != epoch1))
      base2 <= '0;
    else
      base2 <= use_older ? value3 : stored1[31:0];
  end

  // stage 3, count and write back
  logic [31:0] source;
  logic [31:0] result;

  assign source = use_newer2 ? value3 : base2;
  assign result = source + 32'(update2 && source != '1);

  always_ff @(posedge clk)
    if (write2)
      counts[bin2] <= {epoch2, result};

  always_ff @(posedge clk)
    value3 <= result;

  always_ff @(posedge clk)
    if (rst) begin
      host_done <= 1'b0;
      dump_done <= 1'b0;
    end else begin
      host_done <= host2;
      dump_done <= dump2;
    end

  assign read_data = value3;

endmodule
