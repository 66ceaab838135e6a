    tb_reset_probe #(.NAME("clk_dp")) reset_dp (
        .clk(dut.clk_dp), .rst(dut.rst_dp), .bus_valid(dut.dp_bus_valid),
        .transfer(dut.link_a_rx.samples.rd_en & ~dut.link_a_rx.samples.rd_empty));
    tb_reset_probe #(.NAME("clk_upd")) reset_upd (
        .clk(dut.clk_upd), .rst(dut.rst_upd), .bus_valid(dut.upd_bus_valid),
        .transfer(1'b0));
    tb_reset_probe #(.NAME("clk_rx_a")) reset_rx_a (
        .clk(dut.clk_rx_a), .rst(dut.rst_rx_a), .bus_valid(dut.rx_a_bus_valid),
        .transfer(dut.link_a_rx.samples.wr_en));
    tb_reset_probe #(.NAME("clk_rx_b")) reset_rx_b (
        .clk(dut.clk_rx_b), .rst(dut.rst_rx_b), .bus_valid(dut.rx_b_bus_valid),
        .transfer(dut.link_b_rx.samples.wr_en));
    tb_reset_probe #(.NAME("clk_tx")) reset_tx (
        .clk(dut.clk_tx), .rst(dut.rst_tx), .bus_valid(dut.tx_bus_valid),
        .transfer(dut.link_a_tx.samples.rd_en & ~dut.link_a_tx.samples.rd_empty));

    task automatic report_resets;
        begin
            reset_dp.note;
            reset_upd.note;
            reset_rx_a.note;
            reset_rx_b.note;
            reset_tx.note;
        end
    endtask

    always @(posedge dut.clk_dp) begin
        if (dut.fold_start && report != 0)
            $fwrite(report, "fold start %0d %0d\n", dut.fold_user, $time);
        if (dut.fold_done && report != 0)
            $fwrite(report, "fold done %0d\n", $time);
    end

    // FIRST ACCESS PROBES
    tb_access_probe #(.NAME("clk_dp")) access_dp (
        .src_clk(dut.clk_eth), .src_hold(dut.eth.xing_dp.handshake.src_hold_local),
        .src_waiting(dut.eth.xing_dp.state == 2'd1),
        .src_ready(dut.eth.xing_dp.handshake.src_ready),
        .src_launch(dut.eth.xing_dp.handshake.src_ready & dut.eth.xing_dp.handshake.src_valid),
        .dst_clk(dut.clk_dp), .dst_rst(dut.rst_dp),
        .dst_hold(dut.eth.xing_dp.handshake.dst_hold_local),
        .toggle_at_dst(dut.eth.xing_dp.handshake.request_toggle_at_dst),
        .answer_toggle(dut.eth.xing_dp.handshake.answer_toggle),
        .serving(dut.eth.xing_dp.handshake.serving),
        .bus_valid(dut.dp_bus_valid), .bus_write(dut.dp_bus_write), .bus_addr(dut.dp_bus_addr));
    tb_access_probe #(.NAME("clk_upd")) access_upd (
        .src_clk(dut.clk_eth), .src_hold(dut.eth.xing_upd.handshake.src_hold_local),
        .src_waiting(dut.eth.xing_upd.state == 2'd1),
        .src_ready(dut.eth.xing_upd.handshake.src_ready),
        .src_launch(dut.eth.xing_upd.handshake.src_ready & dut.eth.xing_upd.handshake.src_valid),
        .dst_clk(dut.clk_upd), .dst_rst(dut.rst_upd),
        .dst_hold(dut.eth.xing_upd.handshake.dst_hold_local),
        .toggle_at_dst(dut.eth.xing_upd.handshake.request_toggle_at_dst),
        .answer_toggle(dut.eth.xing_upd.handshake.answer_toggle),
        .serving(dut.eth.xing_upd.handshake.serving),
        .bus_valid(dut.upd_bus_valid), .bus_write(dut.upd_bus_write), .bus_addr(dut.upd_bus_addr));
    tb_access_probe #(.NAME("clk_rx_a")) access_rx_a (
        .src_clk(dut.clk_eth), .src_hold(dut.eth.xing_rx_a.handshake.src_hold_local),
        .src_waiting(dut.eth.xing_rx_a.state == 2'd1),
        .src_ready(dut.eth.xing_rx_a.handshake.src_ready),
        .src_launch(dut.eth.xing_rx_a.handshake.src_ready & dut.eth.xing_rx_a.handshake.src_valid),
        .dst_clk(dut.clk_rx_a), .dst_rst(dut.rst_rx_a),
        .dst_hold(dut.eth.xing_rx_a.handshake.dst_hold_local),
        .toggle_at_dst(dut.eth.xing_rx_a.handshake.request_toggle_at_dst),
        .answer_toggle(dut.eth.xing_rx_a.handshake.answer_toggle),
        .serving(dut.eth.xing_rx_a.handshake.serving),
        .bus_valid(dut.rx_a_bus_valid), .bus_write(dut.rx_a_bus_write),
        .bus_addr(dut.rx_a_bus_addr));
    tb_access_probe #(.NAME("clk_rx_b")) access_rx_b (
        .src_clk(dut.clk_eth), .src_hold(dut.eth.xing_rx_b.handshake.src_hold_local),
        .src_waiting(dut.eth.xing_rx_b.state == 2'd1),
        .src_ready(dut.eth.xing_rx_b.handshake.src_ready),
        .src_launch(dut.eth.xing_rx_b.handshake.src_ready & dut.eth.xing_rx_b.handshake.src_valid),
        .dst_clk(dut.clk_rx_b), .dst_rst(dut.rst_rx_b),
        .dst_hold(dut.eth.xing_rx_b.handshake.dst_hold_local),
        .toggle_at_dst(dut.eth.xing_rx_b.handshake.request_toggle_at_dst),
        .answer_toggle(dut.eth.xing_rx_b.handshake.answer_toggle),
        .serving(dut.eth.xing_rx_b.handshake.serving),
        .bus_valid(dut.rx_b_bus_valid), .bus_write(dut.rx_b_bus_write),
        .bus_addr(dut.rx_b_bus_addr));
    tb_access_probe #(.NAME("clk_tx")) access_tx (
        .src_clk(dut.clk_eth), .src_hold(dut.eth.xing_tx.handshake.src_hold_local),
        .src_waiting(dut.eth.xing_tx.state == 2'd1),
        .src_ready(dut.eth.xing_tx.handshake.src_ready),
        .src_launch(dut.eth.xing_tx.handshake.src_ready & dut.eth.xing_tx.handshake.src_valid),
        .dst_clk(dut.clk_tx), .dst_rst(dut.rst_tx),
        .dst_hold(dut.eth.xing_tx.handshake.dst_hold_local),
        .toggle_at_dst(dut.eth.xing_tx.handshake.request_toggle_at_dst),
        .answer_toggle(dut.eth.xing_tx.handshake.answer_toggle),
        .serving(dut.eth.xing_tx.handshake.serving),
        .bus_valid(dut.tx_bus_valid), .bus_write(dut.tx_bus_write), .bus_addr(dut.tx_bus_addr));

    // BENCH HOOKS
    // 1 arms a first-access probe (arg2 domain in the order of 0x000002),
    // 2 holds the read side of a transmit sample FIFO (arg2 link, arg3 on) by
    // showing the transmitter an empty FIFO, 3 stretches a PLL output (arg2 0
    // for clk_upd, 1 for the transmit edge clock, arg3 the period in
    // thousandths, 0 to stop it), 4 waits for the end of the next basis
    // commit, which has queued its basis frame on both links, 5 holds the
    // next symbol start until arg2 sample pairs wait on both links, 6 holds
    // it for arg2 cycles from the first in which both halves wait, 7 writes
    // the flash model's counters under the label arg2, 8 resets clk_eth
    // once the flash has taken arg2 data bytes of a page program and holds
    // PLL A's lock low for arg3 ns (see below).
    task automatic hook(input integer kind, input integer first, input integer second);
        begin
            case (kind)
                1: case (first)
                       0: access_dp.arm;
                       1: access_upd.arm;
                       2: access_rx_a.arm;
                       3: access_rx_b.arm;
                       default: access_tx.arm;
                   endcase
                2: if (first == 0) begin
                       if (second != 0) force dut.link_a_tx.sample_empty = 1'b1;
                       else release dut.link_a_tx.sample_empty;
                   end else begin
                       if (second != 0) force dut.link_b_tx.sample_empty = 1'b1;
                       else release dut.link_b_tx.sample_empty;
                   end
                3: if (first == 0)
                       dut.io.clocks.pll_b.scale[1] = second;
                   else
                       dut.io.clocks.pll_b.scale[0] = second;
                4: @(posedge dut.commit_done);
                5: hold_start(first);
                6: hold_start_cycles(first);
                7: flash_mark(first);
                8: flash_reset(first, second);
                default: fail("unknown bench hook");
            endcase
        end
    endtask

    task automatic report_accesses;
        begin
            if (report != 0)
                $fwrite(report, "accesses %0d %0d %0d %0d %0d\n", access_dp.results,
                        access_upd.results, access_rx_a.results, access_rx_b.results,
                        access_tx.results);
        end
    endtask

    // RETURNING CLOCKS
    // A supervised clock with no rising edge for 100 ns has stopped. From its
    // first edge back until its domain's reset has asserted and released,
    // the domain must not write its FIFOs or move an outgoing data pin. The
    // forwarded transmit clocks are the returning clock itself and are not
    // checked. The transmit side is watched on the PLL's edge clock, which
    // reaches the serializers before clk_tx does.
    tb_return_watch #(.NAME("clk_rx_a")) return_rx_a (
        .clk(dut.clk_rx_a), .rst(dut.rst_rx_a),
        .writes({dut.link_a_rx.samples.wr_en, dut.link_a_rx.samples.wr_push}), .pins(8'd0));
    tb_return_watch #(.NAME("clk_rx_b")) return_rx_b (
        .clk(dut.clk_rx_b), .rst(dut.rst_rx_b),
        .writes({dut.link_b_rx.samples.wr_en, dut.link_b_rx.samples.wr_push}), .pins(8'd0));
    tb_return_watch #(.NAME("clk_tx")) return_tx (
        .clk(dut.io.eclk_tx), .rst(dut.rst_tx), .writes(2'd0), .pins({tx_a_data, tx_b_data}));

    task automatic report_returns;
        begin
            return_rx_a.note;
            return_rx_b.note;
            return_tx.note;
        end
    endtask

    // BASIS FRAMES AT A RESET
    // Entries waiting in each basis queue and whether a basis frame is under
    // way on each link when clk_dp or clk_tx enters reset.
    wire basis_sending_a = dut.link_a_tx.transmitter.from_basis
                         & (dut.link_a_tx.transmitter.state != 3'd0);
    wire basis_sending_b = dut.link_b_tx.transmitter.from_basis
                         & (dut.link_b_tx.transmitter.state != 3'd0);

    always @(posedge dut.rst_dp)
        if (report != 0)
            $fwrite(report, "basis clk_dp %0d %0d %0d %0d %0d\n", $time, dut.bqa_level,
                    dut.bqb_level, basis_sending_a, basis_sending_b);
    always @(posedge dut.rst_tx)
        if (report != 0)
            $fwrite(report, "basis clk_tx %0d %0d %0d %0d %0d\n", $time, dut.bqa_level,
                    dut.bqb_level, basis_sending_a, basis_sending_b);

    // TRAILER LEAD AND LOW-WATER MARK
    tb_trailer_probe #(.NAME("a"), .TONES(TONES)) trailer_a (
        .wr_clk(dut.clk_dp), .wr_rst(dut.link_a_tx.samples.wr_rst),
        .wr_hold(dut.link_a_tx.samples.wr_hold), .wr_en(dut.link_a_tx.samples.wr_en),
        .wr_data(dut.link_a_tx.samples.wr_data),
        .rd_clk(dut.clk_tx), .rd_rst(dut.link_a_tx.samples.rd_rst),
        .rd_hold(dut.link_a_tx.samples.rd_hold), .pop(dut.link_a_tx.sample_pop),
        .empty(dut.link_a_tx.sample_empty), .data(dut.link_a_tx.sample_data),
        .level(dut.link_a_tx.sample_level),
        .in_symbol(dut.link_a_tx.transmitter.state != 3'd0 && !dut.link_a_tx.transmitter.from_basis
                   && !dut.link_a_tx.transmitter.padding));
    tb_trailer_probe #(.NAME("b"), .TONES(TONES)) trailer_b (
        .wr_clk(dut.clk_dp), .wr_rst(dut.link_b_tx.samples.wr_rst),
        .wr_hold(dut.link_b_tx.samples.wr_hold), .wr_en(dut.link_b_tx.samples.wr_en),
        .wr_data(dut.link_b_tx.samples.wr_data),
        .rd_clk(dut.clk_tx), .rd_rst(dut.link_b_tx.samples.rd_rst),
        .rd_hold(dut.link_b_tx.samples.rd_hold), .pop(dut.link_b_tx.sample_pop),
        .empty(dut.link_b_tx.sample_empty), .data(dut.link_b_tx.sample_data),
        .level(dut.link_b_tx.sample_level),
        .in_symbol(dut.link_b_tx.transmitter.state != 3'd0 && !dut.link_b_tx.transmitter.from_basis
                   && !dut.link_b_tx.transmitter.padding));

    // RUNS OF PAIRS
    // Longest run of sample pairs out of the merge in consecutive cycles,
    // which is the catch-up burst after a held symbol start.
    integer pair_run = 0, longest_run = 0;
    realtime longest_at = 0.0;

    always @(posedge dut.clk_dp) begin
        if (dut.merge_valid === 1'b1) begin
            pair_run = pair_run + 1;
            if (pair_run > longest_run) begin
                longest_run = pair_run;
                longest_at = $realtime;
            end
        end else begin
            pair_run = 0;
        end
    end

    // PROJECTION B FIFO
    // Antenna b of every pair waits here for a cycle without a pair. A clk_dp
    // reset empties it. The level is taken from the first release on, because
    // a run started from random register values leaves it undefined until the
    // power-up reset.
    integer b_fifo_mark = 0;
    realtime b_fifo_at = 0.0;

    always @(posedge dut.clk_dp)
        if (reset_dp.releases > 0 && dut.projection.b_level > b_fifo_mark) begin
            b_fifo_mark = dut.projection.b_level;
            b_fifo_at = $realtime;
        end

    // The start is held until this many sample pairs wait on both links. The
    // merge's fetch stages hold the two START entries and one sample. Force
    // and release move on the falling edge, because on the rising edge some
    // flops of the merge would take the old value and some the new one.
    task automatic hold_start(input integer pairs);
        begin
            @(negedge dut.clk_dp);
            force dut.merge_halves.go = 1'b0;
            while (dut.link_a_rx.samples.rd_level + 1 < pairs
                   || dut.link_b_rx.samples.rd_level + 1 < pairs)
                @(negedge dut.clk_dp);
            release dut.merge_halves.go;
            if (report != 0)
                $fwrite(report, "hold %0d %0d %0.3f\n", dut.link_a_rx.samples.rd_level + 1,
                        dut.link_b_rx.samples.rd_level + 1, $realtime);
        end
    endtask

    // A hold past the merge's limit drops the symbol, so this hold counts
    // cycles and does not wait for pairs that the drop takes away.
    task automatic hold_start_cycles(input integer cycles);
        integer held;
        begin
            @(negedge dut.clk_dp);
            force dut.merge_halves.go = 1'b0;
            while (!(dut.merge_halves.both_ready & dut.merge_halves.same_symbol
                     & dut.merge_halves.enabled))
                @(negedge dut.clk_dp);
            for (held = 0; held < cycles; held = held + 1)
                @(negedge dut.clk_dp);
            release dut.merge_halves.go;
            if (report != 0)
                $fwrite(report, "held %0d %0.3f\n", cycles, $realtime);
        end
    endtask

    task automatic report_stream;
        begin
            trailer_a.note;
            trailer_b.note;
            if (report != 0) begin
                $fwrite(report, "burst %0d %0.3f\n", longest_run, longest_at);
                $fwrite(report, "bfifo %0d 512 %0.3f\n", b_fifo_mark, b_fifo_at);
            end
        end
    endtask

    // LOCK AND CLOCK EVENTS
    tb_lock_probe #(.NAME("a")) lock_a (
        .link_clk(rx_a_clk), .clk_rx(dut.clk_rx_a), .rst_rx(dut.rst_rx_a), .lock(dut.rx_a_lock));
    tb_lock_probe #(.NAME("b")) lock_b (
        .link_clk(rx_b_clk), .clk_rx(dut.clk_rx_b), .rst_rx(dut.rst_rx_b), .lock(dut.rx_b_lock));

    // FLASH
    task automatic flash_mark(input integer label);
        begin
            if (report != 0)
                $fwrite(report, "flash mark %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", label,
                        flash_model.transfers, flash_model.write_enables, flash_model.programs,
                        flash_model.erases, flash_model.erase_first, flash_model.erase_size,
                        flash_model.program_first, flash_model.program_bytes, $time);
        end
    endtask

    // Edges of clk_eth since its reset released, counted with the reset as
    // it stood before each edge, so the first edge that sees it low is 1.
    integer eth_edges = 0;
    integer flash_access_edge = -1;
    reg     flash_watch = 1'b0;

    always @(posedge dut.clk_eth) begin
        eth_edges = dut.rst_eth ? 0 : eth_edges + 1;
        if (flash_watch && dut.flash_bus_valid === 1'b1 && flash_access_edge < 0)
            flash_access_edge = eth_edges;
    end

    // The only source of the clk_eth reset is PLL A's lock. The PLL model
    // stops its outputs while unlocked, and a synchronous reset needs a
    // clock, so the bench writes the model's LOCK output low and high again
    // with the clocks running. Verilator does not restore a forced output
    // variable at its release, which is why LOCK is written. The hold
    // starts just after the SCK rise that completes the byte, so that chip
    // select rises in the next byte's first bit, before its first SCK rise.
    // No host request can reach the port in the first cycle after the
    // reset, because the Ethernet path resets with it, so the access is
    // presented on the port's bus: a program command write, then a status
    // read as soon as the write is answered.
    task automatic flash_reset(input integer data_bytes, input integer hold_ns);
        integer waited;
        reg [1:0]  answer;
        reg [31:0] status_word;
        reg        kept_write;
        reg [19:0] kept_addr;
        reg [31:0] kept_wdata;
        begin
            wait (flash_model.opcode == 8'h02 && flash_model.bits == 32 + 8 * data_bytes);
            flash_model.cut_allowed = 1'b1;
            dut.io.clocks.pll_a.LOCK = 1'b0;
            if (report != 0)
                $fwrite(report, "flash reset %0d\n", $time * 1000);
            @(posedge flash_cs_n);
            #1;
            if (report != 0)
                $fwrite(report, "flash cut %0d %0d %0d %0d %0d %0d\n", flash_model.bits,
                        flash_model.programs, flash_model.program_first,
                        flash_model.program_bytes, flash_model.cuts, $time);
            #(hold_ns * 1.0);
            dut.io.clocks.pll_a.LOCK = 1'b1;
            wait (dut.rst_eth === 1'b1);
            @(negedge dut.rst_eth);

            flash_watch = 1'b1;
            flash_access_edge = -1;
            @(negedge dut.clk_eth);
            kept_write = dut.flash_bus_write;
            kept_addr = dut.flash_bus_addr;
            kept_wdata = dut.flash_bus_wdata;
            force dut.flash_bus_valid = 1'b1;
            force dut.flash_bus_write = 1'b1;
            force dut.flash_bus_addr = 20'h00101;
            force dut.flash_bus_wdata = 32'h0000FF04;
            @(negedge dut.clk_eth);
            force dut.flash_bus_valid = 1'b0;
            waited = 0;
            while (dut.flash_bus_ready !== 1'b1 && waited < 64) begin
                @(negedge dut.clk_eth);
                waited = waited + 1;
            end
            answer = dut.flash_bus_status;
            @(negedge dut.clk_eth);
            force dut.flash_bus_valid = 1'b1;
            force dut.flash_bus_write = 1'b0;
            force dut.flash_bus_addr = 20'h00102;
            @(negedge dut.clk_eth);
            force dut.flash_bus_valid = 1'b0;
            while (dut.flash_bus_ready !== 1'b1 && waited < 128) begin
                @(negedge dut.clk_eth);
                waited = waited + 1;
            end
            status_word = dut.flash_bus_rdata;

            // The bus nets can share their variables with the Ethernet
            // port's registers, so they get their old values before release.
            force dut.flash_bus_write = kept_write;
            force dut.flash_bus_addr = kept_addr;
            force dut.flash_bus_wdata = kept_wdata;
            release dut.flash_bus_valid;
            release dut.flash_bus_write;
            release dut.flash_bus_addr;
            release dut.flash_bus_wdata;
            flash_watch = 1'b0;
            flash_model.cut_allowed = 1'b0;
            if (report != 0)
                $fwrite(report, "flash first %0d %0d %0d %0d %0d\n", flash_access_edge, answer,
                        status_word, waited, $time);
            $display("flash first access at edge %0d after the release, answer %0d, status %08x",
                     flash_access_edge, answer, status_word);
        end
    endtask
