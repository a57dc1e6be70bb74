// Key store port control: run write-out and leaf refill reads for both stores.
module spu_key_refill (
  input  logic              clk,
  input  logic              reset,
  input  logic [14:0]       request,
  input  logic [14:0]       urgent,
  input  logic [14:0]       owed,
  input  logic [7:0]        bottom_full,     // merge nodes above each leaf pair
  input  logic [14:0]       parity,          // key store of each leaf's tile
  input  logic [14:0][3:0]  read_position,
  output logic [14:0]       grant,
  output logic [14:0]       refill_valid,
  output logic [14:0][42:0] refill_record,
  input  logic              write_valid,
  input  logic              write_parity,
  input  logic [3:0]        write_run,
  input  logic [3:0]        write_position,
  input  logic [42:0]       write_record,
  output logic [1:0]        store_enable,
  output logic [1:0]        store_write,
  output logic [1:0][7:0]   store_address,
  output logic [63:0]       store_write_data,
  input  logic [1:0][63:0]  store_read_data
);

  logic [1:0][14:0] store_grant;
  logic [1:0][14:0] store_grant_last;   // read issued in the cycle before
  logic [1:0]       store_read;
  logic [1:0]       store_written;
  logic [1:0][3:0]  grant_leaf;
  logic [1:0][3:0]  grant_position;
  logic [14:0]      flowing;
  logic [14:0]      first;
  logic [14:0]      second;

  // PRIORITY
  // A leaf under a full node cannot be popped soon, so its reads wait behind those of flowing leaves.
  for (genvar leaf = 0; leaf < 15; leaf++) begin : g_flowing
    assign flowing[leaf] = ~bottom_full[leaf / 2];
  end

  assign first = urgent & flowing;
  assign second = owed & flowing;

  // ARBITRATION
  // Leaves of two different tiles read the two stores in the same cycle.
  for (genvar store = 0; store < 2; store++) begin : g_store
    logic [14:0] store_request;

    assign store_request = request & ((store == 1) ? parity : ~parity);

    spu_sort_refill_arbiter #(
      .WIDTH(15)
    ) u_arbiter (
      .clk    (clk),
      .reset  (reset),
      .request(store_request),
      .first  (first),
      .second (second),
      .grant  (store_grant[store])
    );

    // READ ADDRESS
    always_comb begin
      grant_leaf[store] = 4'd0;
      grant_position[store] = 4'd0;
      for (int leaf = 0; leaf < 15; leaf++) begin
        grant_leaf[store] = grant_leaf[store] | (store_grant[store][leaf] ? 4'(leaf) : 4'd0);
        grant_position[store] = grant_position[store] | (store_grant[store][leaf] ? read_position[leaf] : 4'd0);
      end
    end

    // PORT
    // A store is written only during the ingest of a tile, while no leaf reads it.
    assign store_read[store] = store_grant[store] != 15'd0;
    assign store_written[store] = write_valid & (write_parity == 1'(store));
    assign store_enable[store] = store_read[store] | store_written[store];
    assign store_write[store] = store_written[store];
    assign store_address[store] = store_written[store] ? {write_run, write_position} : {grant_leaf[store], grant_position[store]};
  end

  assign grant = store_grant[0] | store_grant[1];
  assign store_write_data = {21'd0, write_record};

  // READ RETURN
  always_ff @(posedge clk) begin
    if (reset) begin
      store_grant_last <= '0;
    end
    else begin
      store_grant_last <= store_grant;
    end
  end

  assign refill_valid = store_grant_last[0] | store_grant_last[1];

  for (genvar leaf = 0; leaf < 15; leaf++) begin : g_return
    assign refill_record[leaf] = store_grant_last[1][leaf] ? store_read_data[1][42:0] : store_read_data[0][42:0];
  end

  // CHECKS
  read_or_write: assert property (@(posedge clk) disable iff (reset !== 1'b0) ~(store_read[0] & store_written[0]) & ~(store_read[1] & store_written[1]));

endmodule
