diff -ruN a/model/case_env.c b/model/case_env.c
--- a/model/case_env.c	2026-12-27 02:10:42.738557910 +0000
+++ b/model/case_env.c	2026-12-27 02:10:47.599704033 +0000
@@ -75,6 +75,22 @@
     flags = g->out.grant_valid | g->out.hdr_ready << 1 | g->out.hqm_ready << 2 |
             (g->edge >= g->check_from) << 3 | (g->out.degree & 0xF) << 4;
     fprintf(g->exp_file, "%04x%016llx\n", flags, (unsigned long long)g->out.grant_data);
+
+    /* bit 3 of an alternative marks the stretch in which the timings may differ */
+    if (g->alt_file) {
+        for (int k = 0; k < 2; k++) {
+            const struct occ_pins_out *o = &g->alt_out[k];
+            unsigned alt_flags = 0;
+            uint64_t data = 0;
+            if (g->alt_on) {
+                alt_flags = o->grant_valid | o->hdr_ready << 1 | o->hqm_ready << 2 | 1u << 3 |
+                            (o->degree & 0xF) << 4;
+                data = o->grant_data;
+            }
+            fprintf(g->alt_file, "%04x%016llx", alt_flags, (unsigned long long)data);
+        }
+        fputc('\n', g->alt_file);
+    }
 }
 
 static FILE *open_case_file(const struct gen *g, const char *kind)
@@ -452,6 +468,14 @@
 {
     struct access *a = new_access(g, false, addr, 0);
 
+    for (int k = 0; k < 2 && g->alt_on; k++)
+        if (occ_reg_read(&g->alt[k], addr) != a->rdata)
+            gen_fail(g, "read of 0x%03x depends on when a timed TIMEOUT write lands", addr);
+    /* A write at the edge of a revocation leaves the timings one revocation
+       apart, so the count is no longer known. */
+    if (addr == OCC_REG_REVOKE_COUNT && g->count_apart)
+        a->no_compare = true;
+
     /* the last header's stamp is known to a few cycles only */
     if (addr == OCC_REG_SENDER_LAST) {
         uint32_t stamp = g->m.sender_stamp[g->m.sender_sel];
@@ -467,6 +491,8 @@
 
     if (a->config) {
         struct shadow *sh = NULL;
+        if (g->alt_on || g->alt_pending)
+            gen_fail(g, "configuration write at 0x%03x beside a timed TIMEOUT write", addr);
         if (a->start != a->earliest)
             gen_fail(g, "configuration write at 0x%03x waits for the previous access", addr);
         if ((addr == OCC_REG_WINDOW || addr == OCC_REG_TIMEOUT) && occ_outstanding_count(&g->m) != 0)
@@ -491,6 +517,199 @@
     return g->accesses - 1;
 }
 
+/* The edge W at which the scheduler's copy takes a write that the bench
+   starts at edge e. The bench raises reg_req at the fall of reg_clk after
+   its first rise past clk edge e, the next rise samples it, q is the first
+   clk edge after that, and W = q + 3. clk edge e falls at P / 2 + P e for
+   the bench's clk period P, as long as no step has moved reg_clk. Returns
+   -1 where a reg_clk rise meets a clk edge, since the bench's two clock
+   processes then race. */
+long timed_write_edge(const struct gen *g, long edge)
+{
+    const long period = g->clk_period;
+    const long first = period / 2;
+    long clk_time = first + period * edge;
+    long rise = BENCH_REG_CLK_FIRST;
+    long sample, q;
+
+    if (clk_time >= rise)
+        rise += BENCH_REG_CLK_PERIOD * ((clk_time - rise) / BENCH_REG_CLK_PERIOD + 1);
+    sample = rise + BENCH_REG_CLK_PERIOD;
+    if ((rise - first) % period == 0 || (sample - first) % period == 0)
+        return -1;
+    q = (sample - first) / period + 1;
+
+    return q + 3;
+}
+
+/* The first edge at which the bench can start a timed TIMEOUT write. After
+   another timed write it only waits for the end of that access, which took
+   at most 35 ns from its start in the bench at 1200 and at 1112 ps. */
+long timed_write_ready(const struct gen *g)
+{
+    const struct access *last;
+
+    if (g->accesses == 0)
+        return 0;
+    last = &g->acc[g->accesses - 1];
+    if (!last->timed)
+        return reg_next_edge(g);
+    return last->start + (TIMED_ACCESS_PS + g->clk_period - 1) / g->clk_period;
+}
+
+/* A TIMEOUT write with messages outstanding. The model takes it at the
+   nominal edge W that the copy in the scheduler changes, and two copies of
+   the model take it one edge early and one late. Returns W.
+
+   A second write may follow while the timings of the first still differ.
+   Each copy then takes it with the offset that it took the first one, since
+   both requests cross the same synchronizer, and the bench holds one timing
+   through the stretch. */
+long timeout_write(struct gen *g, uint32_t data)
+{
+    struct access *a;
+
+    if (g->reg_clk_moved)
+        gen_fail(g, "timed TIMEOUT write after a reg_clk step");
+    if (!g->alt_file)
+        gen_fail(g, "timed TIMEOUT write in a run without the second expected file");
+    if (g->alt_pending || (g->alt_on && g->edge <= g->alt_edge + 1))
+        gen_fail(g, "timed TIMEOUT write before every timing has taken the last one");
+    if (timed_write_ready(g) > g->edge)
+        gen_fail(g, "timed TIMEOUT write waits for the previous access");
+    for (int i = 0; i < MAX_SHADOWS; i++)
+        if (g->shadow[i].active)
+            gen_fail(g, "timed TIMEOUT write beside a configuration write");
+    if (timed_write_edge(g, g->edge) < 0)
+        gen_fail(g, "timed TIMEOUT write at edge %ld, whose reg_clk edges meet clk edges", g->edge);
+    a = new_access(g, true, OCC_REG_TIMEOUT, data);
+    a->start = g->edge;
+    a->timed = true;
+    g->alt_pending = true;
+    g->alt_edge = timed_write_edge(g, g->edge);
+    g->alt_data = data;
+    return g->alt_edge;
+}
+
+const struct occ_model *timing_model(const struct gen *g, int timing)
+{
+    if (timing == 0 || !g->alt_on)
+        return &g->m;
+    return &g->alt[timing < 0 ? 0 : 1];
+}
+
+static void timed_apply(struct gen *g, long edge)
+{
+    if (g->alt_pending && edge == g->alt_edge - 1) {
+        for (int k = 0; k < 2 && !g->alt_on; k++) {
+            g->alt[k] = g->m;
+            g->alt_out[k] = g->out;
+            g->rule[k + 1] = g->rule[0];
+        }
+        occ_reg_write(&g->alt[0], OCC_REG_TIMEOUT, g->alt_data);
+        g->alt_pending = false;
+        g->alt_on = true;
+        g->alt_until = edge + TIMED_SPAN;
+        g->alt_regions++;
+    }
+    if (g->alt_on && edge == g->alt_edge)
+        occ_reg_write(&g->m, OCC_REG_TIMEOUT, g->alt_data);
+    if (g->alt_on && edge == g->alt_edge + 1)
+        occ_reg_write(&g->alt[1], OCC_REG_TIMEOUT, g->alt_data);
+}
+
+static bool same_state(const struct occ_model *a, const struct occ_model *b)
+{
+    static struct occ_model copy;
+
+    copy = *a;
+    copy.stats = b->stats;
+    copy.revoke_count = b->revoke_count;
+    /* what an empty place or a closed slot still holds is never read */
+    for (int i = 0; i < OCC_TABLE; i++)
+        if (!copy.sched.table[i].valid && !b->sched.table[i].valid)
+            copy.sched.table[i] = b->sched.table[i];
+    for (int k = 0; k < OCC_BANKS; k++) {
+        struct occ_bank *x = &copy.bank[k];
+        const struct occ_bank *y = &b->bank[k];
+        for (int s = 0; s < OCC_SLOTS; s++) {
+            if (x->valid[s] || y->valid[s])
+                continue;
+            x->length[s] = y->length[s];
+            x->sender[s] = y->sender[s];
+            x->received[s] = y->received[s];
+            x->granted[s] = y->granted[s];
+        }
+        for (int i = x->count; i < OCC_SORT_DEPTH && x->count == y->count; i++)
+            x->list[i] = y->list[i];
+    }
+    return memcmp(&copy, b, sizeof copy) == 0;
+}
+
+/* Bounds on the revocation of the edge just run (Basella-OCC interface,
+   Writing TIMEOUT): not before S + T + 1, and not after max(S, W) + T + 1
+   plus one edge for each revocation made since that edge. A revocation at
+   or before W follows the value held before W. A timer that saw two writes
+   is not judged. */
+static void rule_step(struct gen *g, struct rule_check *r, const struct occ_model *m,
+                      const struct occ_outstanding *before, uint32_t copy_before)
+{
+    const long e = m->edge - 1;
+    const struct occ_sender_event *ev = &m->sched.event[e % OCC_RING];
+    const struct occ_outstanding *table = m->sched.table;
+
+    if (m->sched.timeout != copy_before) {
+        r->write_edge[1] = r->write_edge[0];
+        r->write_edge[0] = e;
+        r->before = copy_before;
+    }
+
+    if (ev->revoke_valid) {
+        long w = r->write_edge[0];
+        long start = -1;
+        uint32_t value;
+        long lower, base, queue = 0;
+        int i;
+
+        for (i = 0; i < OCC_TABLE; i++)
+            if (before[i].valid && before[i].due && before[i].sender == ev->revoke_sender)
+                break;
+        if (i == OCC_TABLE)
+            gen_fail(g, "sender 0x%03x revoked without a due entry", ev->revoke_sender);
+        start = r->start[i];
+        value = e <= w ? r->before : m->sched.timeout;
+        if (value == 0)
+            gen_fail(g, "sender 0x%03x revoked at edge %ld with TIMEOUT 0", ev->revoke_sender, e);
+
+        if (w < start || (e <= w && r->write_edge[1] < start)) {
+            lower = start + (long)value + 1;
+            base = lower;
+        } else if (e > w && r->write_edge[1] < start) {
+            lower = start + (long)value + 1;
+            base = (start > w ? start : w) + (long)value + 1;
+        } else {
+            lower = -1;
+            base = -1;
+        }
+        if (lower >= 0) {
+            for (int k = 0; k < r->revoke_count && k < RULE_HISTORY; k++)
+                queue += r->revokes[k] >= base && r->revokes[k] < e;
+            if (e < lower || e > base + queue)
+                gen_fail(g, "sender 0x%03x revoked at edge %ld, outside %ld to %ld + %ld (timer from %ld, W %ld, TIMEOUT %u)",
+                         ev->revoke_sender, e, lower, base, queue, start, w, value);
+            r->judged++;
+        } else {
+            r->skipped++;
+        }
+        r->revokes[r->revoke_count % RULE_HISTORY] = e;
+        r->revoke_count++;
+    }
+
+    for (int i = 0; i < OCC_TABLE; i++)
+        if (table[i].valid && table[i].timer == 0 && !table[i].due)
+            r->start[i] = e;
+}
+
 long reg_next_edge(const struct gen *g)
 {
     if (g->accesses == 0)
@@ -593,6 +812,7 @@
     bool hdr_from_queue = false;
     bool clearing;
     const char *problem;
+    uint32_t copy_before;
     long edge = g->edge;
 
     if (edge >= MAX_EDGES - 1)
@@ -650,13 +870,38 @@
     if ((in.hdr_valid || in.hqm_valid) && edge < g->quiet_until)
         gen_fail(g, "traffic inside the quiet time of a configuration write");
 
+    timed_apply(g, edge);
     write_lines(g, &in);
 
     clearing = g->m.rst_logic;
     memcpy(table, g->m.sched.table, sizeof table);
+    copy_before = g->m.sched.timeout;
     occ_step(&g->m, &in, &g->out);
     check_pick(g, table);
     step_shadows(g, &in);
+    if (g->rule_on)
+        rule_step(g, &g->rule[0], &g->m, table, copy_before);
+
+    /* the same inputs with the write taken one edge early and one late */
+    if (g->alt_on) {
+        bool settled = edge > g->alt_edge + 1;
+        for (int k = 0; k < 2; k++) {
+            struct occ_outstanding alt_table[OCC_TABLE];
+            uint32_t alt_copy = g->alt[k].sched.timeout;
+            memcpy(alt_table, g->alt[k].sched.table, sizeof alt_table);
+            occ_step(&g->alt[k], &in, &g->alt_out[k]);
+            if (g->rule_on)
+                rule_step(g, &g->rule[k + 1], &g->alt[k], alt_table, alt_copy);
+            settled = settled && same_state(&g->alt[k], &g->m);
+        }
+        if (settled) {
+            g->alt_on = false;
+            for (int k = 0; k < 2; k++)
+                g->count_apart |= g->alt[k].revoke_count != g->m.revoke_count;
+        }
+        else if (edge >= g->alt_until)
+            gen_fail(g, "the timings of the TIMEOUT write at edge %ld still differ", g->alt_edge);
+    }
     problem = occ_check(&g->m);
     if (problem)
         gen_fail(g, "model check: %s", problem);
@@ -758,6 +1003,7 @@
     if (tenths == 0 || tenths > 0x7F)
         gen_fail(g, "reg_clk step of %u tenths of a ns", tenths);
     g->reg_clk_step = tenths;
+    g->reg_clk_moved = true;
 }
 
 /* Every low phase of reg_clk longer by tenths of a ns until set back to 0 */
@@ -766,6 +1012,7 @@
     if (tenths > 0x7F)
         gen_fail(g, "reg_clk stretch of %u tenths of a ns", tenths);
     g->reg_clk_stretch = tenths;
+    g->reg_clk_moved |= tenths != 0;
 }
 
 /* Holds rst_n low and returns after the last edge that clears the logic,
@@ -832,6 +1079,7 @@
     g->timeout = timeout;
     g->rng.state = seed;
     g->check_from = 4;
+    g->clk_period = BENCH_CLK_PERIOD;
     for (long e = 0; e < MAX_EDGES; e++) {
         g->header_edge[e] = -1;
         g->grant_slot[e] = -1;
@@ -841,6 +1089,14 @@
     traffic_default(g);
     g->in_file = open_case_file(g, "in");
     g->exp_file = open_case_file(g, "exp");
+    if (flags & ENV_FLAG_TIMINGS) {
+        g->alt_file = open_case_file(g, "alt");
+        g->rule_on = true;
+        for (int k = 0; k < 3; k++) {
+            g->rule[k].write_edge[0] = -1;
+            g->rule[k].write_edge[1] = -1;
+        }
+    }
     occ_init(&g->m);
     occ_outputs(&g->m, &g->out);
 
@@ -913,14 +1169,34 @@
     fclose(f);
 }
 
+/* The bench's clk period in ps for the timed writes of the run. The bench
+   rounds each half period to 1 ps, so the period must be even. */
+void gen_clk_period(struct gen *g, long period)
+{
+    if (period <= 0 || period % 2 != 0)
+        gen_fail(g, "clk period of %ld ps", period);
+    if (g->alt_regions > 0 || g->alt_pending)
+        gen_fail(g, "clk period set after a timed TIMEOUT write");
+    g->clk_period = period;
+}
+
 void gen_end(struct gen *g)
 {
     FILE *f;
     uint32_t meta[8] = {0};
 
     run(g, 8);
+    if (g->alt_on || g->alt_pending)
+        gen_fail(g, "the run ends while the timings of a TIMEOUT write differ");
     fclose(g->in_file);
     fclose(g->exp_file);
+    if (g->alt_file) {
+        fclose(g->alt_file);
+        fprintf(stderr, "%-11s %ld timed TIMEOUT writes, revocations within the bounds: %ld, %ld and %ld"
+                " (nominal, early, late), %ld, %ld and %ld not judged\n", g->name, g->alt_regions,
+                g->rule[0].judged, g->rule[1].judged, g->rule[2].judged,
+                g->rule[0].skipped, g->rule[1].skipped, g->rule[2].skipped);
+    }
     write_accesses(g);
 
     meta[0] = (uint32_t)g->edge;
@@ -928,6 +1204,8 @@
     meta[2] = g->timeout;
     meta[3] = (uint32_t)g->accesses;
     meta[4] = g->flags;
+    if (g->alt_file)
+        meta[5] = (uint32_t)g->clk_period;
     f = open_case_file(g, "meta");
     for (int i = 0; i < 8; i++)
         fprintf(f, "%08x\n", meta[i]);
diff -ruN a/model/case_env.h b/model/case_env.h
--- a/model/case_env.h	2026-12-27 02:10:42.740824419 +0000
+++ b/model/case_env.h	2026-12-27 02:10:42.752162317 +0000
@@ -28,6 +28,14 @@
        crossings and 8 more for the header's way to the totals and the read
        itself. */
     SENDER_READ_EDGES = 25,
+    TIMED_SPAN = 6000,
+    TIMED_ACCESS_PS = 35000,
+    RULE_HISTORY = 64,
+
+    /* bench clocks, in ps */
+    BENCH_CLK_PERIOD = 1200,
+    BENCH_REG_CLK_FIRST = 2000,
+    BENCH_REG_CLK_PERIOD = 4000,
 
     /* reset lengths */
     RST_MIN = 16,
@@ -108,6 +116,7 @@
     bool config;
     long held_until;        /* a held read: not answered before this edge */
     long answer_by;         /* and answered by this one; 0 for other accesses */
+    bool timed;             /* a timed TIMEOUT write */
 };
 
 struct shadow {
@@ -119,6 +128,21 @@
     uint32_t data;
 };
 
+/* revocation bounds of one model after TIMEOUT writes */
+struct rule_check {
+    long start[OCC_TABLE];          /* edge at which each entry's timer started */
+    long write_edge[2];             /* last two edges at which the copy changed */
+    uint32_t before;                /* the copy before the last change */
+    long revokes[RULE_HISTORY];
+    int revoke_count;
+    long judged;
+    long skipped;
+};
+
+/* vectors with a second expected file: the run as it goes when a timed
+   TIMEOUT write reaches the copy one edge early or late */
+#define ENV_FLAG_TIMINGS 8u
+
 struct gen {
     char name[32];
     unsigned flags;
@@ -139,6 +163,7 @@
     int reg_rst_low;
     unsigned reg_clk_step;  /* next reg_clk low phase longer by this, in 0.1 ns */
     unsigned reg_clk_stretch; /* every reg_clk low phase longer by this, in 0.1 ns */
+    bool reg_clk_moved;     /* a step or stretch has moved reg_clk's phase */
     bool test_mode;         /* rst_n reaches the pins two edges after the model */
     long credit_extra;      /* returns beyond the grants taken */
     long credit_release;    /* held returns to let go of */
@@ -163,6 +188,22 @@
     struct note grant_note[MAX_NOTES];
     int grant_notes;
     struct traffic t;
+
+    /* timed TIMEOUT writes: the nominal run, then one edge early and late */
+    long clk_period;        /* the bench's clk period in ps that the writes are timed for */
+    FILE *alt_file;
+    struct occ_model alt[2];
+    struct occ_pins_out alt_out[2];
+    bool alt_on;
+    bool alt_pending;
+    long alt_edge;
+    long alt_until;
+    uint32_t alt_data;
+    long alt_regions;
+    bool count_apart;       /* the timings made different numbers of revocations */
+    bool rule_on;
+    struct rule_check rule[3];
+
     bool stamp_exact;       /* no reset since the start, stamps compared exactly */
 
     /* observations */
@@ -178,6 +219,7 @@
 void gen_begin(struct gen *g, const char *dir, const char *name, unsigned flags,
                uint32_t window, uint32_t timeout, uint64_t seed);
 void gen_end(struct gen *g);
+void gen_clk_period(struct gen *g, long period);
 void gen_fail(const struct gen *g, const char *fmt, ...) __attribute__((format(printf, 2, 3), noreturn));
 void gen_expect(const struct gen *g, bool cond, const char *what);
 void run(struct gen *g, long cycles);
@@ -198,6 +240,10 @@
 void reg_wait(struct gen *g);
 long reg_next_edge(const struct gen *g);
 void reg_read_quiet(struct gen *g, unsigned addr);
+long timed_write_edge(const struct gen *g, long edge);
+long timed_write_ready(const struct gen *g);
+long timeout_write(struct gen *g, uint32_t data);
+const struct occ_model *timing_model(const struct gen *g, int timing);
 
 /* host and senders */
 void open_message(struct gen *g, unsigned slot, unsigned sender, uint32_t length, bool auto_send);
diff -ruN a/model/gen_cases.c b/model/gen_cases.c
--- a/model/gen_cases.c	2026-12-27 02:10:42.743880001 +0000
+++ b/model/gen_cases.c	2026-12-27 02:10:42.755397061 +0000
@@ -9,7 +9,7 @@
 
 /* FLAG_HANDOVER: every revocation in the run hands the place to another
    sender's waiting message at degree 1, so the bench can time it. */
-enum { FLAG_WORKLOAD = 1, FLAG_LATENCY = 2, FLAG_HANDOVER = 4 };
+enum { FLAG_WORKLOAD = 1, FLAG_LATENCY = 2, FLAG_HANDOVER = 4, FLAG_TIMINGS = ENV_FLAG_TIMINGS };
 
 /* shared steps and checks */
 
@@ -4382,6 +4382,375 @@
     finish(g);
 }
 
+
+/* TIMEOUT written under traffic */
+
+/* Eight silent messages hold every place at degree 8, and waiting messages
+   of other senders take each place that a revocation frees at the next
+   pick, so every revocation shows on the grant pins. A header taken at edge
+   h is picked at h + 6. */
+static void open_places(struct gen *g, const unsigned *slots, unsigned sender, uint32_t first_length,
+                        const unsigned *waiting, unsigned waiting_sender)
+{
+    for (int i = 0; i < 8; i++)
+        open_message(g, slots[i], sender + (unsigned)i, i == 0 ? first_length : 40000, false);
+    for (int i = 0; i < 8; i++)
+        open_message(g, waiting[i], waiting_sender + (unsigned)i, 30000, false);
+    wait_words(g);
+}
+
+static void queue_waiting(struct gen *g, const unsigned *slots, const unsigned *waiting)
+{
+    wait_words(g);
+    run(g, 12);
+    for (int i = 0; i < 8; i++)
+        gen_expect(g, table_place(g, slots[i]) == i, "silent messages in places 0 to 7");
+    for (int i = 0; i < 8; i++)
+        send_header(g, waiting[i], 0, 1000);
+    wait_words(g);
+    run(g, 8);
+    for (int i = 0; i < 8; i++)
+        gen_expect(g, !outstanding(g, waiting[i]), "waiting messages not granted");
+}
+
+/* the silent messages picked spacing edges apart; returns the first start */
+static long hold_places(struct gen *g, const unsigned *slots, unsigned sender, uint32_t first_length,
+                        const unsigned *waiting, unsigned waiting_sender, long spacing)
+{
+    long first = -1;
+
+    open_places(g, slots, sender, first_length, waiting, waiting_sender);
+    for (int i = 0; i < 8; i++) {
+        long taken = header_now(g, slots[i], 0, 1000);
+        if (i == 0)
+            first = taken + 6;
+        run(g, spacing - 1);
+    }
+    queue_waiting(g, slots, waiting);
+    for (int i = 0; i < 8; i++)
+        gen_expect(g, g->m.sched.table[i].timer == (uint32_t)(g->edge - 1 - first - spacing * i),
+                   "timers started spacing edges apart");
+    return first;
+}
+
+/* the latest edge from now whose write reaches the copy between low and high */
+static long write_between(const struct gen *g, long low, long high)
+{
+    long best = -1;
+
+    for (long x = g->edge > reg_next_edge(g) ? g->edge : reg_next_edge(g); timed_write_edge(g, x) <= high; x++)
+        if (timed_write_edge(g, x) >= low)
+            best = x;
+    if (best < 0)
+        gen_fail(g, "no write edge reaches the copy between edges %ld and %ld", low, high);
+    return best;
+}
+
+/* runs until the sender is revoked, returns the edge */
+static long revoked_edge(struct gen *g, unsigned sender, long limit)
+{
+    for (long i = 0; i < limit; i++) {
+        const struct occ_sender_event *ev;
+        run(g, 1);
+        ev = &g->m.sched.event[(g->edge - 1) % OCC_RING];
+        if (ev->revoke_valid && ev->revoke_sender == sender)
+            return g->edge - 1;
+    }
+    gen_fail(g, "sender 0x%03x not revoked within %ld cycles", sender, limit);
+}
+
+static void expect_revoked_in_turn(struct gen *g, unsigned sender, long edge, const char *what)
+{
+    long q = revoked_edge(g, sender, edge - g->edge + 1);
+
+    if (q != edge)
+        gen_fail(g, "%s: sender 0x%03x revoked at edge %ld, not %ld", what, sender, q, edge);
+}
+
+static void expect_each_granted(struct gen *g, const unsigned *slots, long from, const char *what)
+{
+    for (int i = 0; i < 8; i++)
+        gen_expect(g, grants_to(g, slots[i], from, g->edge) > 0, what);
+}
+
+static void settle_all(struct gen *g)
+{
+    close_all(g);
+    gen_expect(g, drain(g, 1000), "quiet after the write");
+    run(g, 100);
+}
+
+/* Lowering from 2000 to 60. Places 1 to 6 are far above 60 and go stale,
+   so their senders fall due together at W + 60 and are revoked one an edge
+   in place order. Place 7 is raised 20 edges or so before W, below 60 - 1,
+   and expires on its own at S + 61. The raising header of place 0 reaches
+   the table at W, so its timer starts at W and its sender is revoked at
+   W + 61 whichever of the three edges W falls on. */
+static void timeout_lower(struct gen *g)
+{
+    const unsigned slots[8] = {0x010, 0x111, 0x212, 0x313, 0x014, 0x115, 0x216, 0x317};
+    const unsigned waiting[8] = {0x020, 0x121, 0x222, 0x323, 0x024, 0x125, 0x226, 0x327};
+    const unsigned sender = 0x101, other = 0x111;
+    long raised, x, w;
+
+    hold_places(g, slots, sender, 40000, waiting, other, 6);
+    run(g, 100);
+    reg_wait(g);
+    raised = header_now(g, slots[7], 1000, 500) + 5;
+    x = write_between(g, raised + 18, raised + 21);
+    run_to(g, x);
+    w = timeout_write(g, 60);
+    run_to(g, w - 5);
+    header_now(g, slots[0], 1000, 500);
+    gen_expect(g, g->m.sched.table[1].timer > 100, "running timers above the new value");
+
+    expect_revoked_in_turn(g, sender + 7, raised + 61, "timer below the new value");
+    expect_revoked_in_turn(g, sender, w + 61, "timer started at W");
+    for (int i = 1; i < 7; i++)
+        expect_revoked_in_turn(g, sender + (unsigned)i, w + 61 + i, "stale and due at once");
+    run(g, 12);
+    expect_each_granted(g, waiting, w, "each freed place taken at the next pick");
+    run(g, 80);
+    gen_expect(g, g->m.revoke_count >= 16, "messages picked after W revoked by their own timers");
+    settle_all(g);
+}
+
+/* Raising from 60 to 400. A raising header restarts place 0 at the edge
+   that inserts place 5, so both fall due together and place 5 waits. W
+   falls at the edge that revokes place 0 by the old value, so place 5 is
+   due and waiting at W and is revoked at W + 400 - 60 + 1. Places 6 and 7
+   are running at W and are revoked at S + 401. */
+static void timeout_raise(struct gen *g)
+{
+    const unsigned slots[8] = {0x030, 0x131, 0x232, 0x333, 0x034, 0x135, 0x236, 0x337};
+    const unsigned waiting[8] = {0x040, 0x141, 0x242, 0x343, 0x044, 0x145, 0x246, 0x347};
+    const unsigned sender = 0x121, other = 0x131;
+    long first = -1, x = -1, w;
+    long start[8];
+
+    open_places(g, slots, sender, 40000, waiting, other);
+    reg_wait(g);
+
+    /* the first header at an edge h0 whose W = h0 + 72 is reachable */
+    for (long h0 = g->edge; h0 < g->edge + 10 && first < 0; h0++)
+        for (long e = h0; timed_write_edge(g, e) <= h0 + 72; e++)
+            if (timed_write_edge(g, e) == h0 + 72) {
+                first = h0;
+                x = e;
+            }
+    gen_expect(g, first >= 0, "a write edge for the waiting message");
+    run_to(g, first);
+    for (int i = 0; i < 6; i++)
+        start[i] = header_now(g, slots[i], 0, 1000) + 6;
+    start[0] = header_now(g, slots[0], 1000, 500) + 5;
+    gen_expect(g, start[0] == start[5], "place 0 restarted at the insert of place 5");
+    for (int i = 6; i < 8; i++)
+        start[i] = header_now(g, slots[i], 0, 1000) + 6;
+    queue_waiting(g, slots, waiting);
+
+    run_to(g, x);
+    w = timeout_write(g, 400);
+    gen_expect(g, w == start[0] + 61, "W at the revocation of place 0");
+    for (int i = 1; i < 5; i++)
+        expect_revoked_in_turn(g, sender + (unsigned)i, start[i] + 61, "revoked by the old value");
+    expect_revoked_in_turn(g, sender, w, "the revocation at W by the old value");
+    expect_revoked_in_turn(g, sender + 5, w + 400 - 60 + 1, "waiting at W");
+    for (int i = 6; i < 8; i++)
+        expect_revoked_in_turn(g, sender + (unsigned)i, start[i] + 401, "running at W");
+    run(g, 12);
+    expect_each_granted(g, waiting, w - 8, "each freed place taken at the next pick");
+    settle_all(g);
+}
+
+/* A write of the value held, at the edge that revokes place 0, changes
+   nothing: places 0 to 7 are revoked at S + 401. */
+static void timeout_same(struct gen *g)
+{
+    const unsigned slots[8] = {0x050, 0x151, 0x252, 0x353, 0x054, 0x155, 0x256, 0x357};
+    const unsigned waiting[8] = {0x060, 0x161, 0x262, 0x363, 0x064, 0x165, 0x266, 0x367};
+    const unsigned sender = 0x141, other = 0x151;
+    long first, w;
+
+    first = hold_places(g, slots, sender, 40000, waiting, other, 6);
+    reg_wait(g);
+    run_to(g, write_between(g, first + 400, first + 403));
+    w = timeout_write(g, 400);
+    for (int i = 0; i < 8; i++)
+        expect_revoked_in_turn(g, sender + (unsigned)i, first + 6 * i + 401, "same value, same edges");
+    run(g, 12);
+    expect_each_granted(g, waiting, w, "each freed place taken at the next pick");
+    settle_all(g);
+}
+
+/* Sender 0x161 is revoked by 400, and a write of 0 before place 1 is due
+   stops every revocation after it. Sender 0x161 stays revoked through a
+   resend and is lifted by its raising header, and its short message takes
+   the place that a close frees. A write of 100 then finds every timer above
+   100, so every entry goes stale and is revoked from W + 101 in place order,
+   and the waiting messages take the places. */
+static void timeout_zero(struct gen *g)
+{
+    const unsigned slots[8] = {0x070, 0x171, 0x272, 0x373, 0x074, 0x175, 0x276, 0x377};
+    const unsigned waiting[8] = {0x080, 0x181, 0x282, 0x383, 0x084, 0x185, 0x286, 0x387};
+    const unsigned sender = 0x161, other = 0x171;
+    uint32_t revokes;
+    long first, w, taken, closed;
+    unsigned places[OCC_TABLE];
+
+    first = hold_places(g, slots, sender, 4000, waiting, other, 6);
+    reg_wait(g);
+    run_to(g, write_between(g, first + 402, first + 405));
+    w = timeout_write(g, 0);
+    expect_revoked_in_turn(g, sender, first + 401, "revoked by 400");
+    revokes = g->m.revoke_count;
+    run(g, 600);
+    gen_expect(g, w < first + 6 + 400 && g->m.revoke_count == revokes && g->m.sched.revoked[sender],
+               "no revocation after a write of 0");
+
+    taken = header_now(g, slots[0], 0, 500);
+    expect_lift_at(g, sender, taken, false, "resend with TIMEOUT 0");
+    taken = header_now(g, slots[0], 1000, 500);
+    expect_lift_at(g, sender, taken, true, "raising header with TIMEOUT 0");
+    close_message(g, slots[7]);
+    closed = host_word_now(g);
+    run(g, 20);
+    gen_expect(g, first_grant(g, slots[0], closed, g->edge) >= 0, "the lifted sender takes the freed place");
+    reg_read_quiet(g, OCC_REG_REVOKE_COUNT);
+    reg_read_quiet(g, OCC_REG_TIMEOUT);
+
+    run(g, 200);
+    reg_wait(g);
+    for (int i = 0; i < OCC_TABLE; i++) {
+        gen_expect(g, g->m.sched.table[i].valid && g->m.sched.table[i].timer > 200, "every timer above 200");
+        places[i] = g->m.sched.table[i].sender;
+    }
+    w = timeout_write(g, 100);
+    for (int i = 0; i < OCC_TABLE; i++)
+        expect_revoked_in_turn(g, places[i], w + 101 + i, "stale after a write of 100");
+    run(g, 12);
+    gen_expect(g, g->m.revoke_count == revokes + 8, "eight revocations after the write of 100");
+    settle_all(g);
+}
+
+/* Places 0 and 5 fall due together at 100, and a write of 0 lands at the
+   edge that revokes place 0 by the old value. That revocation stands, and
+   place 5, due and waiting at W, is never revoked: a raising header that
+   makes it the shortest message is granted. */
+static void timeout_zero_waiting(struct gen *g)
+{
+    const unsigned slots[8] = {0x090, 0x191, 0x292, 0x393, 0x094, 0x195, 0x296, 0x397};
+    const unsigned waiting[8] = {0x0A0, 0x1A1, 0x2A2, 0x3A3, 0x0A4, 0x1A5, 0x2A6, 0x3A7};
+    const unsigned sender = 0x181, other = 0x191;
+    long first = -1, x = -1, w, taken;
+    long start[8];
+    uint32_t revokes;
+
+    open_places(g, slots, sender, 40000, waiting, other);
+    reg_wait(g);
+    for (long h0 = g->edge; h0 < g->edge + 10 && first < 0; h0++)
+        for (long e = h0; timed_write_edge(g, e) <= h0 + 112; e++)
+            if (timed_write_edge(g, e) == h0 + 112) {
+                first = h0;
+                x = e;
+            }
+    gen_expect(g, first >= 0, "a write edge for the waiting message");
+    run_to(g, first);
+    for (int i = 0; i < 6; i++)
+        start[i] = header_now(g, slots[i], 0, 1000) + 6;
+    start[0] = header_now(g, slots[0], 1000, 500) + 5;
+    gen_expect(g, start[0] == start[5], "place 0 restarted at the insert of place 5");
+    for (int i = 6; i < 8; i++)
+        start[i] = header_now(g, slots[i], 0, 1000) + 6;
+    queue_waiting(g, slots, waiting);
+
+    run_to(g, x);
+    w = timeout_write(g, 0);
+    gen_expect(g, w == start[0] + 101, "W at the revocation of place 0");
+    for (int i = 1; i < 5; i++)
+        expect_revoked_in_turn(g, sender + (unsigned)i, start[i] + 101, "revoked before W");
+    expect_revoked_in_turn(g, sender, w, "the revocation at W by the old value");
+    revokes = g->m.revoke_count;
+    run(g, 300);
+    gen_expect(g, g->m.revoke_count == revokes && outstanding(g, slots[5]), "the waiting message stays");
+    taken = header_now(g, slots[5], 1000, 16000);
+    run(g, 12);
+    gen_expect(g, first_grant(g, slots[5], taken, g->edge) >= 0, "the waiting message granted after W");
+    taken = header_now(g, slots[0], 1500, 500);
+    run(g, 12);
+    gen_expect(g, !g->m.sched.revoked[sender], "the sender revoked at W lifted by its raising header");
+    settle_all(g);
+}
+
+/* Lowering from 100 to 30 with the timers one edge apart, at the edge at
+   which place k falls due by the old value. Place k - 1 is revoked at W by
+   the old value, nobody at W + 1, and places k to 7, all past 30, fall due
+   at W + 30 and are revoked from W + 31 in place order. */
+static void timeout_lower_at_due(struct gen *g)
+{
+    const unsigned slots[8] = {0x0B0, 0x1B1, 0x2B2, 0x3B3, 0x0B4, 0x1B5, 0x2B6, 0x3B7};
+    const unsigned waiting[8] = {0x0C0, 0x1C1, 0x2C2, 0x3C3, 0x0C4, 0x1C5, 0x2C6, 0x3C7};
+    const unsigned sender = 0x1A1, other = 0x1B1;
+    long first, w;
+    int k;
+
+    first = hold_places(g, slots, sender, 40000, waiting, other, 1);
+    reg_wait(g);
+    run_to(g, write_between(g, first + 2 + 100, first + 5 + 100));
+    w = timeout_write(g, 30);
+    k = (int)(w - first - 100);
+    for (int i = 0; i < k; i++)
+        expect_revoked_in_turn(g, sender + (unsigned)i, first + i + 101, "revoked by the old value");
+    gen_expect(g, first + k - 1 + 101 == w, "the last of them at W");
+    run(g, 1);
+    gen_expect(g, !g->m.sched.event[(w + 1) % OCC_RING].revoke_valid, "no revocation at W + 1");
+
+    /* The waiting messages picked before W expire on their own from 30
+       and take their turns among places k to 7 by place. */
+    for (int i = k, last = 0; i < 8; i++) {
+        long q = revoked_edge(g, sender + (unsigned)i, 60);
+        gen_expect(g, q >= w + 31 && q > last, "due at W, revoked by the new value in place order");
+        last = (int)q;
+    }
+    run(g, 12);
+    expect_each_granted(g, waiting, w - 8, "each freed place taken at the next pick");
+    run(g, 100);
+    gen_expect(g, occ_outstanding_count(&g->m) == 0, "the waiting messages revoked by 30 in turn");
+    settle_all(g);
+}
+
+static void timeout_write_run(const char *dir, const char *name, long clk_period)
+{
+    struct gen *g = &G;
+
+    gen_begin(g, dir, name, FLAG_TIMINGS, 2048, 2000, 0x713E);
+    gen_clk_period(g, clk_period);
+    run(g, SHADOW_SPAN);
+    g->t.depth = 0;
+    timeout_lower(g);
+    timeout_raise(g);
+    timeout_same(g);
+    timeout_zero(g);
+    timeout_zero_waiting(g);
+    reg_wait(g);
+    reg_write(g, OCC_REG_TIMEOUT, 100);
+    run(g, SHADOW_SPAN);
+    timeout_lower_at_due(g);
+    finish(g);
+}
+
+static void case_timeout_write(const char *dir)
+{
+    timeout_write_run(dir, "timeout_write", BENCH_CLK_PERIOD);
+}
+
+/* The 900 MHz grade's bench runs at +period_ns=1.111. The bench rounds the
+   half period to 556 ps, so its clk edges are 1112 ps apart, and over the
+   run that is 6 ns away from 1111 ps edges. */
+static void case_timeout_write_900(const char *dir)
+{
+    timeout_write_run(dir, "timeout_write_900", 1112);
+}
+
 /* runs */
 
 struct case_entry {
@@ -4391,6 +4760,8 @@
 
 static const struct case_entry cases[] = {
     {"workload", case_workload},
+    {"timeout_write", case_timeout_write},
+    {"timeout_write_900", case_timeout_write_900},
     {"latency", case_latency},
     {"reset_clk", case_reset_clk},
     {"reset_reg", case_reset_reg},
diff -ruN a/model/occ_model.c b/model/occ_model.c
--- a/model/occ_model.c	2026-12-27 02:10:42.746841437 +0000
+++ b/model/occ_model.c	2026-12-27 02:10:42.755618131 +0000
@@ -122,6 +122,7 @@
     m->grant_enable = true;
     m->window = OCC_WINDOW_RESET;
     m->timeout = OCC_TIMEOUT_RESET;
+    m->sched.timeout = OCC_TIMEOUT_RESET;
     m->filter_shift = OCC_FILTER_RESET;
     for (int n = 1; n <= 7; n++)
         m->thresh[n] = OCC_THRESH_STEP * (unsigned)n;
@@ -590,6 +591,8 @@
     struct occ_sender_event *ev = &s->event[ring(edge)];
     bool restarted[OCC_TABLE] = {false};
     int expired = -1;
+    bool write;
+    bool stale_due;
 
     memset(ev, 0, sizeof *ev);
 
@@ -649,18 +652,10 @@
         if (s->table[i].valid && s->table[i].received >= s->table[i].granted)
             s->table[i].valid = false;
 
-    /* 5. timers, one revocation per edge */
-    for (int i = 0; i < OCC_TABLE; i++) {
-        struct occ_outstanding *t = &s->table[i];
-        if (!t->valid || restarted[i])
-            continue;
-        if (m->timeout != 0 && t->timer == m->timeout) {
-            if (expired < 0)
-                expired = i;
-        } else {
-            t->timer = (t->timer + 1) & OCC_BYTES_MASK;
-        }
-    }
+    /* 5. one revocation per edge, the first due entry by position */
+    for (int i = 0; i < OCC_TABLE && expired < 0; i++)
+        if (s->table[i].valid && s->table[i].due && !restarted[i])
+            expired = i;
     if (expired >= 0) {
         uint16_t sender = s->table[expired].sender;
         s->revoked[sender] = true;
@@ -671,6 +666,46 @@
         ev->revoke_sender = sender;
         m->revoke_count = (m->revoke_count + 1) & OCC_COUNTER_MASK;
     }
+
+    /* 6. timers and dues for the next edge */
+    write = m->timeout != s->timeout;
+    stale_due = !write && s->stale_count == 1;
+    for (int i = 0; i < OCC_TABLE; i++) {
+        struct occ_outstanding *t = &s->table[i];
+        bool hit;
+        if (!t->valid)
+            continue;
+        if (restarted[i]) {
+            t->due = false;
+            t->stale = false;
+            continue;
+        }
+        /* At W nothing becomes due, and the waiting entries start again
+           under the new value, from the timers they hold. */
+        if (write) {
+            if (!t->due)
+                t->timer = (t->timer + 1) & OCC_BYTES_MASK;
+            t->due = false;
+            t->stale = true;
+            continue;
+        }
+        if (t->due)
+            continue;
+        hit = s->timeout != 0 && ((t->timer + 1) & OCC_BYTES_MASK) == s->timeout;
+        t->due = hit || (t->stale && stale_due);
+        t->timer = (t->timer + 1) & OCC_BYTES_MASK;
+    }
+    if (write) {
+        s->timeout = m->timeout;
+        s->stale_count = m->timeout;
+    } else if (s->stale_count > 0) {
+        s->stale_count--;
+    }
+
+    /* stale bits only matter while the count runs */
+    if (s->stale_count == 0)
+        for (int i = 0; i < OCC_TABLE; i++)
+            s->table[i].stale = false;
 }
 
 static void sched_load(struct occ_model *m, long edge)
diff -ruN a/model/occ_model.h b/model/occ_model.h
--- a/model/occ_model.h	2026-12-27 02:10:42.749265817 +0000
+++ b/model/occ_model.h	2026-12-27 02:10:42.755684660 +0000
@@ -224,6 +224,8 @@
     uint32_t received;
     uint32_t granted;
     uint32_t timer;
+    bool due;           /* waits for its revocation, one sender per edge */
+    bool stale;         /* in the table when TIMEOUT last changed */
 };
 
 struct occ_sender_event {
@@ -234,6 +236,11 @@
 };
 
 struct occ_sched {
+    /* The scheduler's copy of TIMEOUT takes a new value at the edge W that
+       follows the register. A down-count loaded at W makes the stale entries
+       due at edge W + TIMEOUT. */
+    uint32_t timeout;
+    uint32_t stale_count;
     struct occ_sched_slot slot[OCC_SCHED_SLOTS];
     struct occ_outstanding table[OCC_TABLE];
     bool revoked[OCC_SENDERS];
