// AHB-Lite master with a second slave that answers after one wait state
`timescale 1ns/1ps

module ahb_master
  import stereo_occ_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam realtime SETTLE = 0.02;

  // Data phase select and the other slave's wait state
  logic data_to_dut = 1'b1;
  logic other_wait = 1'b0;

  assign hready = data_to_dut ? hreadyout : !other_wait;

  always @(posedge hclk) begin
    if (hready) begin
      data_to_dut <= hsel;
      other_wait <= !hsel && htrans[1];
    end else begin
      other_wait <= 1'b0;
    end
  end

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'hdead_beef;
  end

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    haddr = '0;
    hsize = 3'd2;
  endtask

  // Runs the transfers back to back. Call it just after a falling edge of hclk,
  // because the first address phase is driven at once.
  task automatic run(inout ahb_transfer_t transfers[$]);
    int issued;
    int completed;
    int in_data;

    issued = 0;
    completed = 0;
    in_data = -1;
    while (completed < transfers.size()) begin
      if (issued < transfers.size()) begin
        hsel = transfers[issued].select;
        htrans = transfers[issued].trans;
        hwrite = transfers[issued].write;
        hsize = transfers[issued].size;
        haddr = transfers[issued].address;
      end else begin
        drive_idle();
      end
      if (in_data >= 0 && transfers[in_data].write)
        hwdata = transfers[in_data].data;
      else
        hwdata = 32'hdead_beef;

      #(SETTLE);
      if (in_data >= 0) begin
        if (!hready) begin
          transfers[in_data].waits++;
          if (hresp)
            transfers[in_data].error_first = 1'b1;
        end else begin
          transfers[in_data].error = hresp;
          if (!transfers[in_data].write)
            transfers[in_data].data = hrdata;
          completed++;
          in_data = -1;
        end
      end
      if (hready && issued < transfers.size()) begin
        in_data = issued;
        issued++;
      end

      @(negedge hclk);
    end
    drive_idle();
    hwdata = 32'hdead_beef;
  endtask

endmodule
