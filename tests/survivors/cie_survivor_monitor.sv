// =============================================================================
// cie_survivor_monitor.sv    Trace of the conditions behind three mutants
// =============================================================================

// Bound into the testbench top for make survivor-trace only. It reads the
// design's internal nets, which the testbench itself never does, and
// prints its counts at the end of a run.
module cie_survivor_monitor;

  longint skid_loads;
  longint stalls_with_result;
  longint stalls_with_arrival;
  longint slot1_takes;
  longint slot1_takes_after_extra;
  longint slot1_takes_after_other_address;
  bit     previous_tready;
  bit     extra_read;
  bit     extra_other_address;
  bit     row_bit_seen;
  logic [7:0] access_even;
  logic [7:0] access_odd;

  wire clk = pontoon_cie_tb.clk;

  initial begin
    skid_loads                      = 0;
    stalls_with_result              = 0;
    stalls_with_arrival             = 0;
    slot1_takes                     = 0;
    slot1_takes_after_extra         = 0;
    slot1_takes_after_other_address = 0;
    previous_tready                 = 1'b0;
    extra_read                      = 1'b0;
    extra_other_address             = 1'b0;
    row_bit_seen                    = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Skid register
  // ---------------------------------------------------------------------------

  // A result arriving in the clock in which tready has just fallen with the
  // result register full is the only way into the skid register.
  always @(posedge clk) begin
    if (pontoon_cie_tb.dut.u_out.rst === 1'b0) begin
      if (pontoon_cie_tb.dut.u_out.skid_load === 1'b1) begin
        skid_loads++;
      end
      if (pontoon_cie_tb.dut.u_out.m_axis_res_tvalid === 1'b1 &&
          pontoon_cie_tb.dut.u_out.m_axis_res_tready === 1'b0 && previous_tready) begin
        stalls_with_result++;
        if (pontoon_cie_tb.dut.u_out.call_valid === 1'b1) begin
          stalls_with_arrival++;
        end
      end
    end
    previous_tready = pontoon_cie_tb.m_axis_res_tready;
  end

  // ---------------------------------------------------------------------------
  // Slot 1 banks
  // ---------------------------------------------------------------------------

  // A clock in which the slot 1 banks are neither read nor written is one
  // in which an always-enabled bank reads again, at the addresses then on
  // the read ports. A take of held slot 1 data after such a clock counts,
  // and so does one whose extra read saw other addresses than the last
  // true access.
  always @(posedge clk) begin
    if (pontoon_cie_tb.dut.u_rowbuf.rst === 1'b0) begin
      if (pontoon_cie_tb.dut.u_rowbuf.held_valid === 1'b1 && pontoon_cie_tb.dut.u_rowbuf.stall === 1'b0 &&
          (pontoon_cie_tb.dut.u_rowbuf.held_top_slot == 2'd1 || pontoon_cie_tb.dut.u_rowbuf.held_bottom_slot == 2'd1) &&
          !(pontoon_cie_tb.dut.u_rowbuf.held_top_slot == 2'd1 && pontoon_cie_tb.dut.u_rowbuf.held_bottom_slot == 2'd0)) begin
        slot1_takes++;
        if (extra_read) begin
          slot1_takes_after_extra++;
        end
        if (extra_other_address) begin
          slot1_takes_after_other_address++;
        end
      end
    end
    if (pontoon_cie_tb.dut.u_rowbuf.bist_en !== 1'b1) begin
      if (pontoon_cie_tb.dut.u_rowbuf.read_hit[1] === 1'b1 || pontoon_cie_tb.dut.u_rowbuf.write_hit[1] === 1'b1) begin
        extra_read          = 1'b0;
        extra_other_address = 1'b0;
        access_even = pontoon_cie_tb.dut.u_rowbuf.write_hit[1] ? pontoon_cie_tb.dut.u_rowbuf.write_addr
                                                               : pontoon_cie_tb.dut.u_rowbuf.read_even_addr;
        access_odd  = pontoon_cie_tb.dut.u_rowbuf.write_hit[1] ? pontoon_cie_tb.dut.u_rowbuf.write_addr
                                                               : pontoon_cie_tb.dut.u_rowbuf.read_odd_addr;
      end else begin
        extra_read = 1'b1;
        if (pontoon_cie_tb.dut.u_rowbuf.read_even_addr != access_even ||
            pontoon_cie_tb.dut.u_rowbuf.read_odd_addr != access_odd) begin
          extra_other_address = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row count
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!row_bit_seen && pontoon_cie_tb.dut.u_pix.front_row[14] === 1'b1) begin
      row_bit_seen = 1'b1;
      $display("SURVIVOR front_row[14] rises at core clock %0d", pontoon_cie_tb.cycle);
    end
  end

  final begin
    $display("SURVIVOR skid_loads %0d stalls_with_result %0d stalls_with_arrival %0d", skid_loads,
             stalls_with_result, stalls_with_arrival);
    $display("SURVIVOR slot1_takes %0d after_extra_read %0d after_other_address %0d", slot1_takes,
             slot1_takes_after_extra, slot1_takes_after_other_address);
  end

endmodule

bind pontoon_cie_tb cie_survivor_monitor survivor_monitor ();
