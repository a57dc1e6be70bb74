// Insertion sorter that orders runs of sixteen key records and hands them to the key stores and leaf 15.
module spu_run_sorter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        rec_valid,
  input  logic [31:0] rec_key,
  input  logic [7:0]  rec_index,
  input  logic [2:0]  rec_offset,
  input  logic        rec_last,
  output logic        sort_ready,
  output logic        write_valid,          // write-out stage
  output logic        write_parity,
  output logic [3:0]  write_run,
  output logic [3:0]  write_position,
  output logic [42:0] write_record,
  output logic        tile_closed,          // every run of the tile is in place
  output logic        last_write,           // last run to leaf 15
  output logic [42:0] last_first_record,
  output logic [42:0] last_second_record,
  output logic [4:0]  last_length,
  input  logic        last_free,
  input  logic        bank_read,
  output logic        bank_read_valid,
  output logic [42:0] bank_read_record
);

  typedef enum logic [1:0] {
    BankFree  = 2'd0,
    BankWrite = 2'd1,
    BankLast  = 2'd2
  } bank_role_t;

  // COLLECT ARRAY
  logic [15:0][42:0] sort_records;
  logic [15:0]       sort_valid;
  logic [4:0]        sort_count;
  logic              complete;          // finished run waits for its bank
  logic              complete_last;
  logic [3:0]        complete_run;
  logic              collect_parity;
  logic              collect_clock;

  logic [42:0]       new_record;
  logic [15:0]       greater;
  logic [15:0][42:0] sort_records_next;
  logic [15:0]       sort_valid_next;
  logic [4:0]        sort_count_next;
  logic              run_end;
  logic              complete_next;
  logic              complete_last_next;

  // OUTPUT BANKS
  bank_role_t [1:0]  role;
  bank_role_t [1:0]  role_next;
  logic [1:0][3:0]   position;
  logic [1:0][3:0]   position_next;
  logic [1:0][4:0]   length;
  logic [1:0][3:0]   run;
  logic [1:0]        parity;
  logic [1:0][42:0]  read_record;
  logic [1:0]        bank_available;
  logic [1:0]        bank_available_next;
  logic [1:0]        load;
  logic [1:0]        writing;
  logic              write_bank;
  logic              target;

  // LAST-RUN ORDER
  logic [1:0]        last_count;
  logic              last_head;
  logic              last_done;
  logic              last_push;

  logic              need_bank;
  logic              need_bank_next;
  logic              move;
  logic              last_move;
  logic              close_pending;
  logic              close_fire;

  // INSERTION
  // Equal keys keep arrival order, which is child-index order, so only a greater key moves up.
  assign new_record = {rec_key, rec_index, rec_offset};

  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    assign greater[slot] = ~sort_valid[slot] | complete | (sort_records[slot][42:11] > rec_key);

    if (slot == 0) begin : g_first
      assign sort_records_next[slot] = greater[slot] ? new_record : sort_records[slot];
    end
    else begin : g_other
      assign sort_records_next[slot] = ~greater[slot] ? sort_records[slot] :
                                       greater[slot - 1] ? sort_records[slot - 1] : new_record;
    end
  end

  spu_clock_gate u_collect_gate (
    .clk        (clk),
    .enable     (rec_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (collect_clock)
  );

  always_ff @(posedge collect_clock) begin
    if (rec_valid) begin
      sort_records <= sort_records_next;
    end
  end

  // RUN END
  assign run_end = rec_valid & ((rec_index[3:0] == 4'hf) | rec_last);
  assign complete_next = run_end | (complete & ~move);
  assign complete_last_next = run_end ? rec_last : complete_last;

  always_comb begin
    if (move) begin
      sort_valid_next = {15'd0, rec_valid};
      sort_count_next = 5'(rec_valid);
    end
    else begin
      sort_valid_next = rec_valid ? {sort_valid[14:0], 1'b1} : sort_valid;
      sort_count_next = sort_count + 5'(rec_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sort_valid <= 16'd0;
      sort_count <= 5'd0;
      complete <= 1'b0;
      complete_last <= 1'b0;
      collect_parity <= 1'b0;
    end
    else begin
      sort_valid <= sort_valid_next;
      sort_count <= sort_count_next;
      complete <= complete_next;
      complete_last <= complete_last_next;
      if (last_move) begin
        collect_parity <= ~collect_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_end) begin
      complete_run <= rec_index[7:4];
    end
  end

  // MOVE TO A BANK
  // A write bank on its last record is free in the same cycle, so runs move without a gap.
  // A last run of one or two records fits in the next-tile registers of leaf 15 and takes no bank.
  assign need_bank = ~complete_last | (sort_count > 5'd2);
  assign target = ~bank_available[0];
  assign move = complete & (~need_bank | (bank_available != 2'b00)) & (~complete_last | last_free);
  assign last_move = move & complete_last;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_available[bank] = (role[bank] == BankFree) | ((role[bank] == BankWrite) & (position[bank] == 4'hf));
    assign load[bank] = move & need_bank & (target == 1'(bank));
    assign writing[bank] = role[bank] == BankWrite;

    always_comb begin
      role_next[bank] = role[bank];
      position_next[bank] = position[bank];
      if (load[bank]) begin
        role_next[bank] = complete_last ? BankLast : BankWrite;
        position_next[bank] = complete_last ? 4'd2 : 4'd0;
      end
      else if (role[bank] == BankWrite) begin
        position_next[bank] = position[bank] + 4'd1;
        if (position[bank] == 4'hf) begin
          role_next[bank] = BankFree;
        end
      end
      else if ((role[bank] == BankLast) & bank_read & (last_head == 1'(bank))) begin
        position_next[bank] = position[bank] + 4'd1;
        if (5'(position[bank]) + 5'd1 == length[bank]) begin
          role_next[bank] = BankFree;
        end
      end
    end

    assign bank_available_next[bank] = (role_next[bank] == BankFree) |
                                   ((role_next[bank] == BankWrite) & (position_next[bank] == 4'hf));

    always_ff @(posedge clk) begin
      if (reset) begin
        role[bank] <= BankFree;
        position[bank] <= 4'd0;
      end
      else begin
        role[bank] <= role_next[bank];
        position[bank] <= position_next[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (load[bank]) begin
        length[bank] <= sort_count;
        run[bank] <= complete_run;
        parity[bank] <= collect_parity;
      end
    end

    spu_sort_bank u_bank (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .load         (load[bank]),
      .load_records (sort_records),
      .read_position(position[bank]),
      .read_record  (read_record[bank])
    );
  end

  // LAST-RUN ORDER
  // Leaf 15 reads the oldest bank that holds a last run, and the same bank may hold two in a row.
  assign last_push = last_move & need_bank;
  assign last_done = bank_read & (5'(position[last_head]) + 5'd1 == length[last_head]);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_count <= 2'd0;
      last_head <= 1'b0;
    end
    else begin
      last_count <= last_count + 2'(last_push) - 2'(last_done);
      if (last_push & ((last_count == 2'd0) | ((last_count == 2'd1) & last_done))) begin
        last_head <= target;
      end
      else if (last_done & (last_count == 2'd2)) begin
        last_head <= ~last_head;
      end
    end
  end

  assign last_write = last_move;
  assign last_first_record = sort_records[0];
  assign last_second_record = sort_records[1];
  assign last_length = sort_count;

  // WRITE-OUT STAGE
  assign write_bank = writing[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= writing != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    write_parity <= parity[write_bank];
    write_run <= run[write_bank];
    write_position <= position[write_bank];
    write_record <= read_record[write_bank];
  end

  // LEAF 15 READ
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_read_valid <= 1'b0;
    end
    else begin
      bank_read_valid <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    bank_read_record <= read_record[last_head];
  end

  // TILE CLOSE
  // The tile closes in the cycle its last run moves if no bank goes on writing, because the final
  // record in the write-out stage reaches its key store before any leaf can read it.
  assign close_fire = (close_pending | last_move) & (role_next[0] != BankWrite) & (role_next[1] != BankWrite);

  always_ff @(posedge clk) begin
    if (reset) begin
      close_pending <= 1'b0;
      tile_closed <= 1'b0;
    end
    else begin
      close_pending <= (close_pending | last_move) & ~close_fire;
      tile_closed <= close_fire;
    end
  end

  // READY
  // The ready flag looks one cycle ahead, so a held run never meets a new record.
  assign need_bank_next = ~complete_last_next | (sort_count_next > 5'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      sort_ready <= 1'b0;
    end
    else begin
      sort_ready <= ~complete_next |
                    ((~need_bank_next | (bank_available_next != 2'b00)) & (~complete_last_next | (last_free & ~last_move)));
    end
  end

  // CHECKS
  record_when_ready: assert property (@(posedge clk) disable iff (reset !== 1'b0) rec_valid |-> sort_ready);
  record_in_order: assert property (@(posedge clk) disable iff (reset !== 1'b0) rec_valid |-> (rec_index[3:0] == (complete ? 4'd0 : sort_count[3:0])));
  tile_ends_by_256: assert property (@(posedge clk) disable iff (reset !== 1'b0) (rec_valid & (rec_index == 8'hff)) |-> rec_last);
  one_write_bank: assert property (@(posedge clk) disable iff (reset !== 1'b0) writing != 2'b11);
  close_before_next: assert property (@(posedge clk) disable iff (reset !== 1'b0) move |-> ~close_pending);

endmodule
