// Two-stage pipelines for the drop exchange between neighbouring stripes.
module irc_edge_xchg (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   xe_tx_valid,      // partition p in bit p
  input  logic [23:0]  xe_tx_row,
  input  logic [63:0]  xe_tx_data,
  input  logic [3:0]   xw_tx_valid,
  input  logic [23:0]  xw_tx_row,
  input  logic [63:0]  xw_tx_data,

  output logic [3:0]   xw_rx_valid,
  output logic [23:0]  xw_rx_row,
  output logic [63:0]  xw_rx_data,
  output logic [3:0]   xe_rx_valid,
  output logic [23:0]  xe_rx_row,
  output logic [63:0]  xe_rx_data
);

  // LINK STAGES, one per boundary and direction
  logic [2:0]  east_valid [2];
  logic [5:0]  east_row   [2][3];
  logic [15:0] east_data  [2][3];
  logic [2:0]  west_valid [2];
  logic [5:0]  west_row   [2][3];
  logic [15:0] west_data  [2][3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_valid[0] <= '0;
      east_valid[1] <= '0;
      west_valid[0] <= '0;
      west_valid[1] <= '0;
    end else begin
      east_valid[0] <= xe_tx_valid[2:0];
      east_valid[1] <= east_valid[0];
      west_valid[0] <= xw_tx_valid[3:1];
      west_valid[1] <= west_valid[0];
    end
  end

  // Data stages load only with a valid drop, so an idle link does not toggle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 2; stage++) begin
        for (int link = 0; link < 3; link++) begin
          east_row[stage][link] <= '0;
          east_data[stage][link] <= '0;
          west_row[stage][link] <= '0;
          west_data[stage][link] <= '0;
        end
      end
    end else begin
      for (int link = 0; link < 3; link++) begin
        if (xe_tx_valid[link]) begin
          east_row[0][link] <= xe_tx_row[6*link +: 6];
          east_data[0][link] <= xe_tx_data[16*link +: 16];
        end
        if (east_valid[0][link]) begin
          east_row[1][link] <= east_row[0][link];
          east_data[1][link] <= east_data[0][link];
        end
        if (xw_tx_valid[link + 1]) begin
          west_row[0][link] <= xw_tx_row[6*(link + 1) +: 6];
          west_data[0][link] <= xw_tx_data[16*(link + 1) +: 16];
        end
        if (west_valid[0][link]) begin
          west_row[1][link] <= west_row[0][link];
          west_data[1][link] <= west_data[0][link];
        end
      end
    end
  end

  // OUTER EDGES TIED OFF
  always_comb begin
    xw_rx_valid = {east_valid[1], 1'b0};
    xe_rx_valid = {1'b0, west_valid[1]};
    xw_rx_row = '0;
    xw_rx_data = '0;
    xe_rx_row = '0;
    xe_rx_data = '0;
    for (int link = 0; link < 3; link++) begin
      xw_rx_row[6*(link + 1) +: 6] = east_row[1][link];
      xw_rx_data[16*(link + 1) +: 16] = east_data[1][link];
      xe_rx_row[6*link +: 6] = west_row[1][link];
      xe_rx_data[16*link +: 16] = west_data[1][link];
    end
  end

endmodule
