// Replays generated vectors through the three datapath units
module tb_datapath;
  import ackf_pkg::*;
  logic clk = 0; always #5 clk = ~clk;
  int fd, n, errors = 0, checks = 0;
  // hash
  logic [95:0] key; logic [255:0] seed; logic [16:0] b0, b1, eb0, eb1; logic [20:0] tag, etag;
  flow_hash uh(.clk, .key, .seed, .b0, .b1, .tag);
  // window
  logic [71:0] entry, eu, ef, upd, fr; logic dir, ep_pass, pass; logic [31:0] seq, ack; logic [15:0] len, win;
  logic [7:0] flags; logic [3:0] sws, ccws; logic [1:0] epoch; logic [20:0] wtag;
  window_check uw(.clk, .entry, .dir, .seq, .ack, .len, .win, .flags, .server_wscale(sws), .epoch, .tag(wtag), .cookie_cws(ccws), .pass, .updated(upd), .fresh(fr));
  // cookie
  logic [31:0] sip, dip, cack; logic [15:0] sp, dp, scur, sprev; logic [255:0] sc, spv; logic pv, cin, cvalid, cpass, eok; logic [3:0] ccw, ecw; logic [7:0] ctx_out;
  cookie_verifier uc(.clk, .rst(1'b0), .in_valid(cin), .src_ip(sip), .dst_ip(dip), .src_port(sp), .dst_port(dp), .ack(cack), .in_ctx(8'd0),
    .secret_cur(sc), .secret_prev(spv), .slot_cur(scur), .slot_prev(sprev), .cur_valid(1'b1), .prev_valid(pv), .out_valid(cvalid), .out_pass(cpass), .out_cws(ccw), .out_ctx(ctx_out));
  initial begin
    fd = $fopen("hash.hex", "r");
    while ($fscanf(fd, "%h %h %h %h %h\n", key, seed, eb0, eb1, etag) == 5) begin
      @(negedge clk); repeat (3) @(posedge clk); #1;
      checks++; if (b0 !== eb0 || b1 !== eb1 || tag !== etag) begin errors++; if (errors < 5) $display("hash mismatch %h: %h %h %h vs %h %h %h", key, b0, b1, tag, eb0, eb1, etag); end
    end
    $fclose(fd);
    fd = $fopen("win.hex", "r");
    while ($fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", entry, dir, seq, ack, len, win, flags, sws, epoch, wtag, ccws, ep_pass, eu, ef) == 14) begin
      @(negedge clk); repeat (2) @(posedge clk); #1;
      checks++; if (pass !== ep_pass || upd !== eu || fr !== ef) begin errors++; if (errors < 10) $display("window mismatch: pass %b/%b upd %h/%h fresh %h/%h", pass, ep_pass, upd, eu, fr, ef); end
    end
    $fclose(fd);
    fd = $fopen("cfg.hex", "r"); n = $fscanf(fd, "%h\n%h\n%h\n%h\n", sc, spv, scur, sprev); $fclose(fd);
    fd = $fopen("cookie.hex", "r");
    while ($fscanf(fd, "%h %h %h %h %h %h %h %h\n", sip, dip, sp, dp, cack, pv, eok, ecw) == 8) begin
      @(negedge clk); cin = 1; @(negedge clk); cin = 0; repeat (11) @(posedge clk); #1;
      checks++; if (!cvalid || cpass !== eok || (eok && ccw !== ecw)) begin errors++; if (errors < 10) $display("cookie mismatch v%b pass %b/%b", cvalid, cpass, eok); end
    end
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end
endmodule
