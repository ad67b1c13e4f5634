// Engine access arbiter per bank with the group write bus, read bus and write acknowledges.
module l2p_top_engine_arbiter
  import l2p_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,

  // UPDATE ENGINE
  input  logic                                upd_eng_valid,
  output logic                                upd_eng_ready,
  input  logic                                upd_eng_write,
  input  logic [1:0]                          upd_eng_bank,
  input  logic [SLOT_W-1:0]                   upd_eng_slot,
  input  logic [GROUP_IDX_W-1:0]              upd_eng_group,
  input  logic [GROUP_W-1:0]                  upd_eng_wdata,
  output logic                                upd_rd_valid,
  output logic                                upd_wack_valid,

  // FILL ENGINE, WRITES ONLY
  input  logic                                fill_eng_valid,
  output logic                                fill_eng_ready,
  input  logic [1:0]                          fill_eng_bank,
  input  logic [SLOT_W-1:0]                   fill_eng_slot,
  input  logic [GROUP_IDX_W-1:0]              fill_eng_group,
  input  logic [GROUP_W-1:0]                  fill_eng_wdata,
  output logic                                fill_wack_valid,

  // FLUSH ENGINE, READS ONLY
  input  logic                                flush_eng_valid,
  output logic                                flush_eng_ready,
  input  logic [1:0]                          flush_eng_bank,
  input  logic [SLOT_W-1:0]                   flush_eng_slot,
  input  logic [GROUP_IDX_W-1:0]              flush_eng_group,
  input  logic                                flush_rd_take,
  output logic                                flush_rd_valid,

  // READ BUS REGISTER
  output logic [GROUP_IDX_W-1:0]              rd_group,
  output logic [GROUP_W-1:0]                  rd_data,

  // BANKS
  output logic [BANKS-1:0]                    bank_eng_valid,
  input  logic [BANKS-1:0]                    bank_eng_ready,
  output logic [BANKS-1:0]                    bank_eng_write,
  output logic [BANKS-1:0][1:0]               bank_eng_id,
  output logic [BANKS-1:0][SLOT_W-1:0]        bank_eng_slot,
  output logic [BANKS-1:0][GROUP_IDX_W-1:0]   bank_eng_group,
  output logic [GROUP_W-1:0]                  wbus_data,
  input  logic [BANKS-1:0]                    bank_rd_valid,
  input  logic [BANKS-1:0][1:0]               bank_rd_id,
  input  logic [BANKS-1:0][GROUP_IDX_W-1:0]   bank_rd_group,
  input  logic [BANKS-1:0][GROUP_W-1:0]       bank_rd_data,
  output logic [BANKS-1:0]                    bank_rd_grant,
  input  logic [BANKS-1:0]                    bank_wack_valid,
  input  logic [BANKS-1:0][1:0]               bank_wack_id
);

  logic                     access_valid;
  logic                     access_write;
  logic [1:0]               access_bank;
  logic [SLOT_W-1:0]        access_slot;
  logic [GROUP_IDX_W-1:0]   access_group;
  logic [GROUP_W-1:0]       access_wdata;
  logic                     access_free;
  logic                     access_load;
  logic                     access_load_write;
  logic                     access_clk;
  logic                     skid_valid;
  logic                     skid_load;
  logic                     skid_write;
  logic [1:0]               skid_bank;
  logic [SLOT_W-1:0]        skid_slot;
  logic [GROUP_IDX_W-1:0]   skid_group;
  logic [GROUP_W-1:0]       skid_wdata;
  logic                     skid_clk;
  logic                     update_writes;
  logic [BANKS-1:0]         pick_update;
  logic [BANKS-1:0]         pick_flush;
  logic [BANKS-1:0]         pick_fill;
  logic [BANKS-1:0]         read_candidate;
  logic [BANKS-1:0]         read_owner;
  logic [BANKS-1:0]         read_owner_next;
  logic                     read_any;
  logic [1:0]               read_id;
  logic [GROUP_IDX_W-1:0]   read_group;
  logic [GROUP_W-1:0]       read_data;
  logic                     read_clk;
  logic [BANKS-1:0]         fill_acks;
  logic [2:0]               update_acks;
  logic [3:0]               update_acks_pending;
  logic [3:0]               update_acks_total;

  // UPDATE ACCESS REGISTER
  // The update partition's access enters a register of the top's own at the
  // spine's south end before it selects a bank and the write bus. Taken
  // straight from the partition's port, its valid had to reach the select of
  // all four banks' write buses within the cycle, and 505 bank inputs missed
  // setup by up to 101.5 ps at SS (r13). The register holds one access and
  // takes the next in the cycle that its bank accepts the one it holds, so
  // accesses still pass one a cycle; each arrives at its bank a cycle later.
  //
  // A second entry, the skid entry, takes the partition's access while the
  // held one waits for its bank, and the held entry reloads from it first, so
  // accesses keep their order. upd_eng_ready is then the skid entry's being
  // empty, a register of the top's own. Taken from the held access's bank,
  // the ready ran from that bank's eng_ready through the top into the update
  // partition's engine register and missed setup by 69.3 ps at SS (r17, the
  // top's tree stage on the RTL of 5bdcfd5).
  assign access_free = !access_valid || bank_eng_ready[access_bank];
  assign upd_eng_ready = !skid_valid;
  assign access_load = access_free && (skid_valid || upd_eng_valid);
  assign access_load_write = access_load && (skid_valid ? skid_write : upd_eng_write);
  assign skid_load = upd_eng_valid && !skid_valid && !access_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (access_free) begin
        access_valid <= skid_valid || upd_eng_valid;
      end
      skid_valid <= skid_valid ? !access_free : skid_load;
    end
  end

  always_ff @(posedge clk) begin
    if (access_load) begin
      if (skid_valid) begin
        access_write <= skid_write;
        access_bank <= skid_bank;
        access_slot <= skid_slot;
        access_group <= skid_group;
      end else begin
        access_write <= upd_eng_write;
        access_bank <= upd_eng_bank;
        access_slot <= upd_eng_slot;
        access_group <= upd_eng_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_write <= upd_eng_write;
      skid_bank <= upd_eng_bank;
      skid_slot <= upd_eng_slot;
      skid_group <= upd_eng_group;
    end
  end

  l2p_icg u_access_gate (
    .clk         (clk),
    .enable      (access_load_write),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_wdata <= skid_valid ? skid_wdata : upd_eng_wdata;
  end

  l2p_icg u_skid_gate (
    .clk         (clk),
    .enable      (skid_load && upd_eng_write),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_wdata <= upd_eng_wdata;
  end

  // BANK ACCESS SELECT
  // Update first, then flush, then fill. The write bus carries one group a
  // cycle, so a fill write also waits while the update partition writes to
  // any bank.
  assign update_writes = access_valid && access_write;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    assign pick_update[k] = access_valid && (access_bank == 2'(k));
    assign pick_flush[k] = !pick_update[k] && flush_eng_valid && (flush_eng_bank == 2'(k));
    assign pick_fill[k] = !pick_update[k] && !pick_flush[k] && !update_writes && fill_eng_valid
                          && (fill_eng_bank == 2'(k));

    assign bank_eng_valid[k] = pick_update[k] || pick_flush[k] || pick_fill[k];
    assign bank_eng_write[k] = pick_update[k] ? access_write : pick_fill[k];
    assign bank_eng_id[k] = pick_update[k] ? ENG_UPDATE : (pick_flush[k] ? ENG_FLUSH : ENG_FILL);
    assign bank_eng_slot[k] = pick_update[k] ? access_slot : (pick_flush[k] ? flush_eng_slot : fill_eng_slot);
    assign bank_eng_group[k] = pick_update[k] ? access_group : (pick_flush[k] ? flush_eng_group : fill_eng_group);
  end

  assign flush_eng_ready = |(pick_flush & bank_eng_ready);
  assign fill_eng_ready = |(pick_fill & bank_eng_ready);

  // WRITE BUS
  assign wbus_data = update_writes ? access_wdata : fill_eng_wdata;

  // READ BUS GRANT
  // A bank's read is a candidate when the engine that it names can take the
  // data in the next cycle, which the update partition always can. One bank
  // at a time owns the read bus (read_owner, one-hot), and only the owner is
  // granted, so a bank's rd_grant follows its own rd_valid and rd_id and a
  // register. Computed over all four banks' candidates, the grant ran from
  // one bank's return register through the top into another bank's rd_grant
  // and missed setup by up to 118 ps at SS (r17, the top's global route).
  // Ownership passes at the end of each cycle by rotating priority over the
  // candidates, from the bank after the owner round to the owner itself: a
  // waiting bank owns the bus in the next cycle, and the owner keeps it while
  // no other bank waits. A read that finds another owner waits one cycle.
  for (genvar k = 0; k < BANKS; k++) begin : g_candidate
    assign read_candidate[k] = bank_rd_valid[k]
                               && ((bank_rd_id[k] == ENG_UPDATE) || ((bank_rd_id[k] == ENG_FLUSH) && flush_rd_take));
  end

  assign bank_rd_grant = read_candidate & read_owner;

  always_comb begin
    read_owner_next = read_owner;
    for (int o = 0; o < BANKS; o++) begin
      if (read_owner[o]) begin
        for (int i = BANKS; i >= 1; i--) begin
          if (read_candidate[(o + i) % BANKS]) begin
            read_owner_next = '0;
            read_owner_next[(o + i) % BANKS] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_owner <= BANKS'(1);
    end else begin
      read_owner <= read_owner_next;
    end
  end

  // READ BUS REGISTER
  // The bus selects by read_owner, a register, and not by the grant, which
  // keeps the wide select's buffer tree off the loop from each bank's rd_valid
  // to its rd_grant. Only the owner is ever granted, so the register loads the
  // same bank's data either way.
  always_comb begin
    read_any = |bank_rd_grant;
    read_id = '0;
    read_group = '0;
    read_data = '0;
    for (int k = 0; k < BANKS; k++) begin
      if (read_owner[k]) begin
        read_id |= bank_rd_id[k];
        read_group |= bank_rd_group[k];
        read_data |= bank_rd_data[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_rd_valid <= 1'b0;
      flush_rd_valid <= 1'b0;
    end else begin
      upd_rd_valid <= read_any && (read_id == ENG_UPDATE);
      flush_rd_valid <= read_any && (read_id == ENG_FLUSH);
    end
  end

  l2p_icg u_read_gate (
    .clk         (clk),
    .enable      (read_any),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_group <= read_group;
    rd_data <= read_data;
  end

  // WRITE ACKNOWLEDGES
  // Two updates in flight can write to two banks, whose acknowledges may
  // meet in one cycle. They are counted and passed on one a cycle.
  for (genvar k = 0; k < BANKS; k++) begin : g_ack
    assign fill_acks[k] = bank_wack_valid[k] && (bank_wack_id[k] == ENG_FILL);
  end

  always_comb begin
    update_acks = '0;
    for (int k = 0; k < BANKS; k++) begin
      update_acks += 3'(bank_wack_valid[k] && (bank_wack_id[k] == ENG_UPDATE));
    end
  end

  assign update_acks_total = update_acks_pending + 4'(update_acks);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_acks_pending <= '0;
      upd_wack_valid <= 1'b0;
      fill_wack_valid <= 1'b0;
    end else begin
      update_acks_pending <= update_acks_total - 4'(update_acks_total != '0);
      upd_wack_valid <= (update_acks_total != '0);
      fill_wack_valid <= |fill_acks;
    end
  end

  // CHECKS
  read_bus_single: assert property (@(posedge clk) disable iff (!rst_n) (bank_rd_grant & (bank_rd_grant - 1'b1)) == '0);
  read_grant_valid: assert property (@(posedge clk) disable iff (!rst_n) (bank_rd_grant & ~bank_rd_valid) == '0);
  read_owner_single: assert property (@(posedge clk) disable iff (!rst_n) $onehot(read_owner));
  read_owner_moves: assert property (@(posedge clk) disable iff (!rst_n)
    (read_candidate != '0) |-> ((read_owner_next & read_candidate) != '0));
  skid_behind_access: assert property (@(posedge clk) disable iff (!rst_n) skid_valid |-> access_valid);
  skid_held: assert property (@(posedge clk) disable iff (!rst_n)
    skid_valid && !access_free |=> skid_valid && $stable({skid_write, skid_bank, skid_slot, skid_group})
      && (!skid_write || $stable(skid_wdata)));
  access_held: assert property (@(posedge clk) disable iff (!rst_n)
    access_valid && !bank_eng_ready[access_bank] |=> access_valid && $stable({access_write, access_bank, access_slot, access_group})
      && (!access_write || $stable(access_wdata)));
  write_bus_single: assert property (@(posedge clk) disable iff (!rst_n) !(update_writes && (pick_fill != '0)));

endmodule
