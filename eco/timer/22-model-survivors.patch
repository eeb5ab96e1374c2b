--- a/model/gen_cases.c	2026-12-29 19:34:11.039009641 +0000
+++ b/model/gen_cases.c	2026-12-29 19:34:11.066726324 +0000
@@ -4988,6 +4988,172 @@
     finish(g);
 }
 
+/* parked: register reads that park grant updates of never-written words */
+
+/* The even sender of each totals word is granted first, and its partner
+   HALF edges later. */
+static unsigned parked_sender(unsigned k, unsigned half)
+{
+    return 0x100 + (k < half ? 2 * k : 2 * (k - half) + 1);
+}
+
+static unsigned parked_slot(unsigned k)
+{
+    return (k % 4) << 8 | (0x80 + k / 4);
+}
+
+/* A grant to a new sender at every edge and two reads of a quiet sender's
+   granted total in the first half. Wherever a read lands there, it parks an
+   even sender whose word was never written, and the partner's grant writes
+   that word before the buffer drains, so the drain must add to the
+   partner's new total. The partners' totals are read after the traffic. */
+static void parked_partners(struct gen *g)
+{
+    enum { COUNT = 240, HALF = COUNT / 2 };
+    long from;
+    long grants;
+
+    g->t.depth = 0;
+    g->credit_extra = 100;
+    for (unsigned k = 0; k < COUNT; k++)
+        open_message(g, parked_slot(k), parked_sender(k, HALF), 100000 + 64 * k, false);
+    wait_words(g);
+    reg_wait(g);
+    reg_write(g, OCC_REG_SENDER_SEL, 17);
+    run(g, 120);
+
+    from = g->edge;
+    for (unsigned k = 0; k < COUNT + 6; k++) {
+        if (k == 2 || k == 2 + REG_GAP)
+            reg_read(g, OCC_REG_SENDER_GRANTED);
+        if (k < COUNT)
+            send_header(g, parked_slot(k), 0, 100);
+        if (k >= 6)
+            close_message(g, parked_slot(k - 6));
+        run(g, 1);
+    }
+    grants = 0;
+    for (long e = from + 8; e < from + 7 + COUNT; e++)
+        grants += g->grant_slot[e] >= 0;
+    gen_expect(g, grants == COUNT - 1, "a grant at every edge of the stretch");
+    wait_words(g);
+    gen_expect(g, drain(g, 1000), "quiet after the stretch");
+    for (unsigned k = HALF; k < COUNT; k++) {
+        reg_wait(g);
+        reg_write(g, OCC_REG_SENDER_SEL, parked_sender(k, HALF));
+        reg_read_quiet(g, OCC_REG_SENDER_GRANTED);
+    }
+}
+
+static void case_parked(const char *dir)
+{
+    struct gen *g = &G;
+
+    gen_begin(g, dir, "parked", 0, 4096, OCC_TIMEOUT_RESET, 0x50A4);
+    traffic_off(g);
+    parked_partners(g);
+    finish(g);
+}
+
+/* pick_heads: picks of outstanding messages at each head of each bank */
+
+/* Messages ahead of the picked one in its bank, each raised to 800 bytes
+   below its length and granted to its length, so they stay outstanding
+   without headroom. */
+static void head_ahead_open(struct gen *g, unsigned bank, unsigned ahead)
+{
+    for (unsigned k = 0; k < ahead; k++)
+        open_message(g, bank << 8 | (0x10 + k), 0x1F0 + k, 2500 + 10 * k, false);
+    wait_words(g);
+    for (unsigned k = 0; k < ahead; k++)
+        send_header(g, bank << 8 | (0x10 + k), 0, 1700 + 10 * k);
+    wait_words(g);
+    run(g, 12);
+    for (unsigned k = 0; k < ahead; k++) {
+        const struct grant_record *record = &g->record[bank << 8 | (0x10 + k)];
+
+        gen_expect(g, record->granted[record->gen] == 2500 + 10 * k && outstanding(g, bank << 8 | (0x10 + k)),
+                   "the messages ahead granted to their lengths");
+    }
+}
+
+/* The message at head ahead of its bank is outstanding with its first
+   window, and the degree is full, so the waiting message in the next bank
+   is held back. A raise brings its limit to its length, and the header that
+   ends at the length lands at the pick that grants it. The entry must leave
+   there, so the waiting message is granted at the next edge. */
+static void head_update_end(struct gen *g, unsigned bank, unsigned ahead)
+{
+    const uint32_t granted = 2000 + g->m.window;
+    const uint32_t length = granted + g->m.window / 2;
+    const unsigned slot = bank << 8 | (0x60 + ahead);
+    const unsigned waiting = ((bank + 1) % 4) << 8 | (0x70 + ahead);
+    struct stalled r;
+    const struct occ_pick *pick;
+    long from;
+
+    g->t.depth = 3700 - 512 * ahead;
+    head_ahead_open(g, bank, ahead);
+
+    memset(&r, 0, sizeof r);
+    r.slot = slot;
+    r.sender = 0x0C0 + 4 * bank + ahead;
+    r.raised = -1;
+    r.revoked = -1;
+    open_message(g, slot, r.sender, length, false);
+    open_message(g, waiting, 0x0E0 + 4 * bank + ahead, 90000, false);
+    wait_words(g);
+    from = g->edge;
+    stalled_header(g, &r, 0, 2000);
+    run(g, 12);
+    gen_expect(g, first_grant(g, slot, from, g->edge) == from + 8, "first window at once");
+    send_header(g, waiting, 0, 500);
+    wait_words(g);
+    run(g, 12);
+    gen_expect(g, table_place(g, slot) >= 0 && g->m.sched.table[table_place(g, slot)].granted == granted,
+               "first window outstanding");
+    gen_expect(g, occ_degree_now(&g->m) == ahead + 1, "degree one above the messages ahead");
+    gen_expect(g, !outstanding(g, waiting), "the waiting message held back by the degree");
+
+    from = g->edge;
+    stalled_header(g, &r, 2000, granted - 2100);
+    stalled_header(g, &r, granted - 100, length - granted + 100);
+    run_to(g, from + 6);
+    gen_expect(g, outstanding(g, slot), "outstanding as the last header lands");
+    gen_expect(g, g->m.sched.slot[4 * bank + ahead].candidate && g->m.sched.slot[4 * bank + ahead].slot == slot,
+               "the message at its head as the last header lands");
+    run(g, 1);
+    pick = &g->m.sched.pick[(from + 6) % OCC_RING];
+    gen_expect(g, pick->valid && pick->slot == slot && pick->offset == length,
+               "the pick grants up to the length as the last header lands");
+    gen_expect(g, !outstanding(g, slot), "the entry leaves at the pick that the header reaches");
+    run_to(g, from + 20);
+    gen_expect(g, first_grant(g, slot, from, g->edge) == from + 8, "the last grant of the message");
+    gen_expect(g, first_grant(g, waiting, from + 9, g->edge) == from + 9, "the waiting message granted next");
+    close_all(g);
+    gen_expect(g, drain(g, 600), "quiet after the pick at a head");
+}
+
+static void case_pick_heads(const char *dir)
+{
+    struct gen *g = &G;
+
+    /* TIMEOUT 0, so the messages ahead are never revoked */
+    gen_begin(g, dir, "pick_heads", 0, 2048, 0, 0x91C4);
+    reg_wait(g);
+    reg_write(g, OCC_REG_FILTER, 0);
+    run_to(g, g->quiet_until);
+    g->t.react_min = 3;
+    g->t.react_max = 8;
+    g->t.credit_min = 3;
+    g->t.credit_max = 8;
+
+    for (unsigned bank = 0; bank < 4; bank++)
+        for (unsigned ahead = 0; ahead < 4; ahead++)
+            head_update_end(g, bank, ahead);
+    finish(g);
+}
+
 /* runs */
 
 struct case_entry {
@@ -5016,6 +5182,8 @@
     {"regs", case_regs},
     {"collide", case_collide},
     {"resend", case_resend},
+    {"parked", case_parked},
+    {"pick_heads", case_pick_heads},
 };
 
 int main(int argc, char **argv)
