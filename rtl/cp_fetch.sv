// CP memory port of one channel: table walk one entry ahead of the carriers and value write-back.
module cp_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,          // channel idle
  input  logic        restart,        // symbol start
  input  logic        hit,            // the held CP is this carrier
  input  logic [9:0]  count,
  input  logic        write_pending,  // a CP of this channel in stages 1 to 3
  input  logic        write,          // stage-3 CP value write
  input  logic [8:0]  write_entry,
  input  logic [23:0] write_value,
  input  logic [8:0]  late_entry,     // the same CP in stage 4
  input  logic [23:0] late_value,
  input  logic [31:0] rdata,
  output logic        held,
  output logic [14:0] position,
  output logic [23:0] value,
  output logic [8:0]  entry,
  output logic        req,
  output logic        we,
  output logic [8:0]  addr,
  output logic [31:0] wdata,
  output logic [31:0] wmask
);

  localparam logic [14:0] ESCAPE_ADVANCE = 15'd255;

  logic [9:0]  fetch_index;          // next entry to read
  logic [8:0]  last_entry;           // entry of the last word read
  logic [14:0] tail;                 // position of the last word read
  logic [2:0]  in_flight;            // read stages: request, macro, read register
  logic        fresh;                // last symbol's writes may be pending
  logic        deferred;             // stage-3 write moved to the next cycle
  logic        next_held;            // entry after the held one
  logic        relaxed;              // an escape read since the last entry
  logic [23:0] next_value;

  // READ DATA
  logic        arrive;
  logic        escape;
  logic        land;
  logic [7:0]  gap;
  logic [8:0]  arrival_entry;
  logic [14:0] arrival_position;

  assign arrive = in_flight[2];
  assign gap = rdata[31:24];
  assign escape = arrive && gap == 8'd0;
  assign land = arrive && gap != 8'd0;
  assign arrival_entry = last_entry + 9'd1;
  assign arrival_position = tail + 15'(gap);

  // READ ISSUE
  // At most two entries are held or in flight. A hit frees its slot in the
  // same cycle, so the read of the entry after next leaves with the hit.
  // While the last symbol's writes drain, the first reads wait, because a
  // short table reads the entries just written. After an escape the next
  // CP is at least 255 carriers away, so those reads wait for an idle port
  // to keep the SPI window's share, and they never take the cycle of a
  // stage-3 write, whose deferral could meet the next CP's write.
  logic [2:0]  occupied;
  logic        room;
  logic        more;
  logic [9:0]  fetch_cur;
  logic        waiting;
  logic        issue;

  // The hit arrives late in the cycle, so it only selects between slot
  // conditions computed from flops.
  assign occupied = 3'(held) + 3'(next_held) + 3'(in_flight[0]) + 3'(in_flight[1])
                  + 3'(in_flight[2]);
  assign room = restart || occupied < 3'd2 || ((hit || escape) && occupied < 3'd3)
             || (hit && escape && occupied < 3'd4);
  assign more = restart ? count != 10'd0 : fetch_index < count;
  assign fetch_cur = restart ? 10'd0 : fetch_index;
  assign waiting = (restart || fresh) && write_pending;
  assign issue = !clear && room && more && !deferred && !waiting
              && !((relaxed || escape) && (req || write) && !restart);

  // TABLE WALK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= '0;
      last_entry <= '1;
      tail <= '0;
      in_flight <= '0;
      fresh <= 1'b0;
      held <= 1'b0;
      next_held <= 1'b0;
      relaxed <= 1'b0;
    end else if (clear) begin
      fetch_index <= '0;
      last_entry <= '1;
      tail <= '0;
      in_flight <= '0;
      fresh <= 1'b0;
      held <= 1'b0;
      next_held <= 1'b0;
      relaxed <= 1'b0;
    end else if (restart) begin
      fetch_index <= fetch_cur + 10'(issue);
      last_entry <= '1;
      tail <= '0;
      in_flight <= {2'b00, issue};
      fresh <= write_pending;
      held <= 1'b0;
      next_held <= 1'b0;
      relaxed <= 1'b0;
    end else begin
      fetch_index <= fetch_index + 10'(issue);
      in_flight <= {in_flight[1:0], issue};
      fresh <= fresh && write_pending;
      if (arrive) begin
        last_entry <= arrival_entry;
      end
      if (escape) begin
        tail <= tail + ESCAPE_ADVANCE;
        relaxed <= 1'b1;
      end else if (land) begin
        tail <= arrival_position;
        relaxed <= 1'b0;
      end
      if (hit) begin
        held <= next_held || land;
        next_held <= 1'b0;
      end else if (land && held) begin
        next_held <= 1'b1;
      end else if (land) begin
        held <= 1'b1;
      end
    end
  end

  // The next entry is always the last word read, so its position is the
  // tail and its entry number is last_entry.
  always_ff @(posedge clk) begin
    if (hit && next_held) begin
      position <= tail;
      entry <= last_entry;
      value <= next_value;
    end else if (land && (hit || !held)) begin
      position <= arrival_position;
      entry <= arrival_entry;
      value <= rdata[23:0];
    end
    if (land && held && !hit) begin
      next_value <= rdata[23:0];
    end
  end

  // MEMORY REQUEST
  // Reads go first. A stage-3 write that meets a read is sent one cycle
  // later from stage 4, and no read starts in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deferred <= 1'b0;
      req <= 1'b0;
      we <= 1'b0;
      addr <= '0;
      wdata <= '0;
      wmask <= '0;
    end else begin
      deferred <= write && issue;
      req <= issue || write || (deferred && !clear);
      we <= !issue && (write || (deferred && !clear));
      wmask <= !issue && (write || deferred) ? 32'h00FF_FFFF : 32'h0000_0000;
      if (deferred) begin
        addr <= late_entry;
        wdata <= {8'h00, late_value};
      end else if (issue) begin
        addr <= fetch_cur[8:0];
      end else if (write) begin
        addr <= write_entry;
        wdata <= {8'h00, write_value};
      end
    end
  end

  // A deferred write takes the cycle after it, so the next stage-3 write of
  // the channel must not come in that cycle (CPs at least 2 carriers apart,
  // or a gap of 1 between gaps of 4 or more).
  write_after_deferred : assert property (
    @(posedge clk) disable iff (!rst_n) !(deferred && write && !clear)
  );

endmodule
