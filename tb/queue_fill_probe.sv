// Request queue occupancy of every gather_slice at its ports, bound in by scripts/queue_fill

// Latch open while CLK is low, as the kit cell
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK)
      enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule

// Requests that entered on val_req_valid less the credits that left on val_credit. A credit can
// only follow its request by two cycles or more, so both are netted within a cycle.
module queue_fill_watch
  import gather_pkg::*;
#(
  parameter int RESERVE = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [LANE_COUNT-1:0] val_req_valid,
  input  logic val_credit
);

  int occupancy = 0;
  int peak = 0;
  int peak_cycles = 0;
  int reserve_stall_cycles = 0;
  int most_arrivals = 0;
  int unmatched_credits = 0;
  int over_cycles = 0;
  int crowded_cycles = 0;
  int requests = 0;
  int credits = 0;
  longint unsigned cycle = 0;
  int arrivals;

  assign arrivals = $countones(val_req_valid);

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      occupancy = 0;
    end else begin
      if (val_credit) begin
        credits++;
        if (occupancy == 0) begin
          if (unmatched_credits == 0)
            $display("QUEUE OCCUPANCY %m: credit with no request outstanding at cycle %0d", cycle);
          unmatched_credits++;
        end else begin
          occupancy--;
        end
      end

      if (arrivals > 2) begin
        if (crowded_cycles == 0)
          $display("QUEUE OCCUPANCY %m: %0d requests in one cycle at cycle %0d", arrivals, cycle);
        crowded_cycles++;
      end
      if (arrivals > most_arrivals)
        most_arrivals = arrivals;
      requests += arrivals;
      occupancy += arrivals;

      if (occupancy > REQUEST_QUEUE_DEPTH) begin
        if (over_cycles == 0)
          $display("QUEUE OCCUPANCY %m: occupancy %0d over the depth of %0d at cycle %0d", occupancy,
                   REQUEST_QUEUE_DEPTH, cycle);
        over_cycles++;
      end
      if (occupancy > peak) begin
        peak = occupancy;
        peak_cycles = 0;
      end
      if (occupancy == peak)
        peak_cycles++;

      // Held back: no request comes while no more than the reserve is free
      if (arrivals == 0 && occupancy >= REQUEST_QUEUE_DEPTH - RESERVE)
        reserve_stall_cycles++;
    end
  end

  final
    $display("QUEUE OCCUPANCY %m: peak %0d for %0d cycles, %0d cycles held at the reserve, %0d requests, %0d credits, at most %0d requests a cycle, %0d unmatched credits, %0d cycles over the depth, %0d cycles over two requests, %0d outstanding at the end",
             peak, peak_cycles, reserve_stall_cycles, requests, credits, most_arrivals, unmatched_credits,
             over_cycles, crowded_cycles, occupancy);

endmodule

bind gather_slice queue_fill_watch watch (
  .clk(clk),
  .rst_n(rst_n),
  .val_req_valid(val_req_valid),
  .val_credit(val_credit)
);
