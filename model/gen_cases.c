/* Test vector generator for the Basella-OCC testbench */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "case_env.h"

static struct gen G;

enum { FLAG_WORKLOAD = 1, FLAG_LATENCY = 2 };

/* shared steps and checks */

static void wait_words(struct gen *g)
{
    while (g->hdr_count > 0 || g->host_count > 0)
        run(g, 1);
}

static void expect_grant(const struct gen *g, long header_edge, unsigned slot, const char *what)
{
    if (g->grant_slot[header_edge + 8] != (long)slot)
        gen_fail(g, "%s: header at edge %ld to slot 0x%03x has no grant at edge %ld",
                 what, header_edge, slot, header_edge + 8);
}

static long grants_to(const struct gen *g, unsigned slot, long from, long to)
{
    long count = 0;

    for (long e = from; e <= to && e < MAX_EDGES; e++)
        count += g->grant_slot[e] == (long)slot;
    return count;
}

static bool outstanding(const struct gen *g, unsigned slot)
{
    for (int i = 0; i < OCC_TABLE; i++)
        if (g->m.sched.table[i].valid && g->m.sched.table[i].slot == slot)
            return true;
    return false;
}

static int table_place(const struct gen *g, unsigned slot)
{
    for (int i = 0; i < OCC_TABLE; i++)
        if (g->m.sched.table[i].valid && g->m.sched.table[i].slot == slot)
            return i;
    return -1;
}

/* the edge that revokes an outstanding message if it gets no more headers */
static long silent_revoke_edge(const struct gen *g, unsigned slot)
{
    int place = table_place(g, slot);

    if (place < 0)
        gen_fail(g, "slot 0x%03x is not outstanding", slot);
    return g->edge + (long)(g->m.timeout - g->m.sched.table[place].timer);
}

static long first_grant(const struct gen *g, unsigned slot, long from, long to)
{
    for (long e = from; e <= to && e < MAX_EDGES; e++)
        if (g->grant_slot[e] == (long)slot)
            return e;
    return -1;
}

/* listed in its bank, and not closed */
static bool in_list(const struct gen *g, unsigned slot)
{
    const struct occ_bank *b = &g->m.bank[slot >> 8];

    for (int i = 0; i < b->count; i++)
        if (b->list[i].slot == (slot & 0xFF) && !b->list[i].closed)
            return true;
    return false;
}

/* no header read the bank's memories at the stage-1 cycle of the edge just run */
static bool read_free(const struct gen *g, unsigned bank)
{
    return !g->m.bank[bank].stage1[(g->m.edge + 1) % OCC_RING].reads;
}

static bool pick_ahead(const struct gen *g, unsigned slot)
{
    struct occ_pick p = peek_pick(g);

    return p.valid && p.slot == slot;
}

/* runs until a revocation, returns the edge that made it */
static long run_to_revoke(struct gen *g, long limit)
{
    uint32_t before = g->m.revoke_count;

    for (long i = 0; i < limit; i++) {
        run(g, 1);
        if (g->m.revoke_count != before)
            return g->edge - 1;
    }
    gen_fail(g, "no revocation within %ld cycles", limit);
}

static void quiet_reads(struct gen *g, const unsigned *addrs, int count)
{
    for (int i = 0; i < count; i++)
        reg_read_quiet(g, addrs[i]);
}

static const unsigned counters[] = {
    OCC_REG_HDR_COUNT, OCC_REG_DROP_COUNT, OCC_REG_GRANT_COUNT, OCC_REG_REVOKE_COUNT, OCC_REG_STATUS,
};

static void finish(struct gen *g)
{
    close_all(g);
    gen_expect(g, drain(g, 2000), "traffic drains at the end");
    quiet_reads(g, counters, 5);
    gen_end(g);
}

/* background traffic with long messages, for the reset runs */
static void long_traffic(struct gen *g, bool full_rate, unsigned rate, unsigned target)
{
    g->t.headers = true;
    g->t.full_rate = full_rate;
    g->t.rate = rate;
    g->t.packet_min = 2000;
    g->t.packet_max = 16000;
    g->t.host = true;
    g->t.target_open = target;
    g->t.length_min = 80000;
    g->t.length_max = 900000;
    g->t.small_percent = 20;
}

/* workload: full-rate headers over many messages in all banks */

static void case_workload(const char *dir)
{
    struct gen *g = &G;
    static const unsigned depths[] = {200, 1300, 2600, 3300, 1900, 700, 2900, 100, 1500, 3700, 2200, 400};
    const int phases = (int)(sizeof depths / sizeof depths[0]);

    gen_begin(g, dir, "workload", FLAG_WORKLOAD, 8192, 4096, 0x3077);
    g->t.headers = true;
    g->t.full_rate = true;
    g->t.packet_min = 256;
    g->t.packet_max = 2048;
    g->t.repeat_percent = 3;
    g->t.depth_jitter = 500;
    g->t.host = true;
    g->t.target_open = 40;
    g->t.length_min = 12000;
    g->t.length_max = 400000;
    g->t.small_percent = 25;
    g->t.stall_percent = 3;
    g->t.stall_close = 1500;
    g->t.sender_low = 1;
    g->t.sender_high = 300;
    g->t.react_min = 6;
    g->t.react_max = 16;
    g->t.credit_min = 6;
    g->t.credit_max = 20;

    for (int phase = 0; phase < phases; phase++) {
        g->t.depth = depths[phase];
        run(g, 600);
        reg_wait(g);
        reg_read(g, phase % 2 ? OCC_REG_DEGREE : OCC_REG_STATUS);
        run(g, 500);
        reg_wait(g);
        reg_read(g, OCC_REG_HDR_COUNT);
        run(g, 100);
    }
    for (unsigned d = 1; d <= 8; d++)
        gen_expect(g, g->degree_grants[d] > 0, "workload grants at every degree");

    gen_expect(g, drain(g, 3000), "workload drains");
    reg_read_quiet(g, OCC_REG_DEGREE);
    finish(g);
}

/* latency: one grant per header, at the fixed latency */

static void case_latency(const char *dir)
{
    struct gen *g = &G;
    static const unsigned slots[6] = {0x005, 0x10A, 0x20F, 0x314, 0x01E, 0x2F0};
    long first;

    gen_begin(g, dir, "latency", FLAG_LATENCY, 4096, OCC_TIMEOUT_RESET, 0x1A7E);
    g->t.credit_min = 2;
    g->t.credit_max = 4;

    for (int i = 0; i < 6; i++)
        open_message(g, slots[i], 100 + (unsigned)i, 0x800000, false);
    wait_words(g);
    run(g, 10);
    first = g->edge;

    /* single headers, the first header of each message among them */
    for (int n = 0; n < 120; n++) {
        send_next(g, slots[n % 6], rng_range(&g->rng, 256, 1536));
        wait_words(g);
        run(g, rng_range(&g->rng, 9, 15));
    }

    /* back-to-back headers to one message, then across messages */
    for (int burst = 0; burst < 12; burst++) {
        for (int i = 0; i < 8; i++)
            send_next(g, slots[burst % 6], rng_range(&g->rng, 200, 450));
        wait_words(g);
        run(g, 16);
        for (int i = 0; i < 6; i++)
            send_next(g, slots[(burst + i) % 6], rng_range(&g->rng, 200, 1000));
        wait_words(g);
        run(g, 16);
    }

    run(g, 20);
    for (long e = first; e < g->edge - 10; e++)
        if (g->header_edge[e] >= 0)
            expect_grant(g, e, (unsigned)g->header_edge[e], "latency");

    drain(g, 400);
    quiet_reads(g, counters, 5);
    gen_end(g);
}

/* A write of CTRL raised one to three edges before a reset of RST_MIN
   cycles, at ten phases of reg_clk against clk, 0.4 ns apart, and a read of
   ID raised as the reset ends. The write may land before the reset or be
   refused, but it is never applied after it, so CTRL reads back 1. */
static void reset_phases(struct gen *g)
{
    for (unsigned k = 0; k < 10; k++) {
        reg_wait(g);
        step_reg_clk(g, 4);
        run(g, 2);
        reg_write(g, OCC_REG_CTRL, 0);
        run(g, 1 + k % 3);
        reset_clk(g, RST_MIN);
        reg_read(g, OCC_REG_ID);
        run_to(g, g->quiet_until);
        reg_read_quiet(g, OCC_REG_CTRL);
    }
}

/* test_mode high under full-rate traffic: each reset acts two edges earlier
   at both ends, so the readies fall as sampled at the edge after the one that
   first samples rst_n low, and rise one edge after it samples rst_n high. */
static void reset_test_mode(struct gen *g)
{
    set_test_mode(g, true);
    run(g, 100);
    reset_clk(g, RST_MIN);
    run(g, 300);
    reset_clk(g, 40);
    run(g, 300);
    set_test_mode(g, false);
    run(g, 100);
}

/* reset_clk: rst_n alone, in traffic and in register accesses */

static void case_reset_clk(const char *dir)
{
    struct gen *g = &G;
    long first;
    long x;

    gen_begin(g, dir, "reset_clk", 0, OCC_WINDOW_RESET, OCC_TIMEOUT_RESET, 0x2C1C);
    long_traffic(g, true, 100, 16);
    run(g, 700);
    gen_expect(g, g->grants > 20, "grants flow before the reset");

    /* shortest reset in mid-traffic, then a host word and a header at the first transfer edge */
    reset_clk(g, RST_MIN);
    open_message(g, 0x2A5, 77, 300000, true);
    send_header_as(g, 0x2A5, 77, 0, 9000);
    first = g->edge + 1;
    run(g, 12);
    gen_expect(g, g->header_edge[first] == 0x2A5, "header taken at the first transfer edge");
    expect_grant(g, first, 0x2A5, "first header after the reset");
    run(g, 600);

    /* reset in the middle of a register read, then of a write */
    reg_wait(g);
    reg_read(g, OCC_REG_ID);
    run(g, 14);
    reset_clk(g, RST_MIN);
    run(g, 300);
    reg_wait(g);
    reg_write(g, OCC_REG_SENDER_SEL, 0x55);
    run(g, 6);
    reset_clk(g, RST_MIN + 1);
    run(g, 60);
    reg_wait(g);
    reg_read(g, OCC_REG_SENDER_SEL);
    run(g, 300);

    /* a read raised well inside a long reset gets the error response */
    reg_wait(g);
    hold_reset(g, 200);
    run(g, 50);
    x = reg_read(g, OCC_REG_WINDOW);
    run(g, 200);
    gen_expect(g, g->acc[x].start == g->acc[x].earliest, "read inside the reset is not delayed");
    run(g, 400);

    /* configuration back at its reset value */
    traffic_off(g);
    gen_expect(g, drain(g, 2000), "quiet before the THRESH3 write");
    reg_wait(g);
    reg_write(g, OCC_REG_THRESH1 + 2, 0x100);
    run_to(g, g->quiet_until);
    reg_read_quiet(g, OCC_REG_THRESH1 + 2);
    reset_clk(g, RST_MIN);
    run(g, 20);
    reg_read_quiet(g, OCC_REG_THRESH1 + 2);
    reg_read_quiet(g, OCC_REG_HDR_COUNT);
    reg_read_quiet(g, OCC_REG_STATUS);
    reset_phases(g);

    /* the same sweep with reg_clk at 125 MHz, where a request can still be
       seen high when the reset ends */
    stretch_reg_clk(g, 40);
    reset_phases(g);
    stretch_reg_clk(g, 0);

    /* a longer reset while grants leave */
    long_traffic(g, true, 100, 16);
    run(g, 500);
    reset_clk(g, 40);
    run(g, 500);
    reset_test_mode(g);
    finish(g);
}

/* reset_reg: reg_rst_n alone, in each phase of an access */

static void case_reset_reg(const char *dir)
{
    struct gen *g = &G;
    static const unsigned fixed[] = {
        OCC_REG_ID, OCC_REG_WINDOW, OCC_REG_CTRL, OCC_REG_THRESH1 + 1, OCC_REG_FILTER, OCC_REG_TIMEOUT,
    };
    static const int offsets[] = {0, 2, 5, 9, 13, 18, 24, 30, 37, 45, 53, 62, 72, 84};
    const int count = (int)(sizeof offsets / sizeof offsets[0]);
    long before;

    gen_begin(g, dir, "reset_reg", 0, OCC_WINDOW_RESET, OCC_TIMEOUT_RESET, 0x2E6E);
    long_traffic(g, false, 60, 12);
    run(g, 400);

    for (int i = 0; i < count; i++) {
        reg_wait(g);
        run(g, rng_range(&g->rng, 0, 5));
        if (i % 3 == 2)
            reg_write(g, OCC_REG_SENDER_SEL, g->m.sender_sel);
        else
            reg_read(g, fixed[i % 6]);
        run(g, offsets[i]);
        hold_reg_reset(g, REG_RST_MIN);
        run(g, REG_RST_MIN);
        reg_read(g, fixed[(i + 1) % 6]);
        run(g, 40);
    }

    /* an access raised inside a long reg_clk reset */
    reg_wait(g);
    hold_reg_reset(g, 120);
    run(g, 30);
    reg_read(g, OCC_REG_ID);
    run(g, 200);

    /* the clk side kept running: its counters are exact once quiet */
    before = g->accepted_headers;
    gen_expect(g, before > 500, "headers flow through the reg_clk resets");
    reg_wait(g);
    reg_read(g, OCC_REG_ID);
    run(g, 120);
    finish(g);
}

/* reset_both: both resets together and overlapped, rst_n in each cycle of an access */

static void case_reset_both(const char *dir)
{
    struct gen *g = &G;

    gen_begin(g, dir, "reset_both", 0, OCC_WINDOW_RESET, OCC_TIMEOUT_RESET, 0xB07B);
    long_traffic(g, false, 35, 8);
    run(g, 300);

    /* both at their minimum, together */
    hold_reset(g, RST_MIN);
    hold_reg_reset(g, REG_RST_MIN);
    run(g, REG_RST_MIN + 3);
    reg_read(g, OCC_REG_ID);
    run(g, 200);

    /* overlapped, clk first */
    hold_reset(g, RST_MIN);
    run(g, 8);
    hold_reg_reset(g, REG_RST_MIN);
    run(g, REG_RST_MIN + 3);
    run(g, 200);

    /* overlapped, reg_clk first, with the clk reset inside it */
    hold_reg_reset(g, REG_RST_MIN + 10);
    run(g, 5);
    hold_reset(g, RST_MIN + 4);
    run(g, 40);
    reg_wait(g);
    reg_read(g, OCC_REG_CTRL);
    run(g, 200);

    /* rst_n falls in each cycle of a read and of a write, one offset per access */
    for (int k = -4; k <= 50; k += 2) {
        int kind = (k + 4) / 2 % 4;
        unsigned back = 0;

        if (kind == 1) {
            traffic_off(g);
            drain(g, 1000);
        }
        reg_wait(g);
        run(g, 4);
        if (k < 0) {
            hold_reset(g, RST_MIN);
            run(g, -k);
        }
        if (kind == 0 || kind == 2) {
            reg_read(g, OCC_REG_ID);
        } else if (kind == 1) {
            back = OCC_REG_THRESH1;
            reg_write(g, back, 0x100 + (unsigned)(k + 4));
        } else {
            back = OCC_REG_SENDER_SEL;
            reg_write(g, back, 0x100 + (unsigned)(k + 4));
        }
        if (k >= 0) {
            run(g, k);
            hold_reset(g, RST_MIN);
        }
        run(g, RST_MIN + 3 + (k < 0 ? k : 0));
        run_to(g, g->quiet_until);
        long_traffic(g, false, 35, 8);
        run(g, 40);
        if (back) {
            reg_wait(g);
            reg_read(g, back);
            run(g, 30);
        }
    }
    finish(g);
}

/* Revoked messages come back through the refill after the lift. The
   headers from sender 0 apply before their own lift, so only the refill can
   list them again. We use sender 0 because the arrival bus rests at 0. */
static void revoke_refill(struct gen *g)
{
    const unsigned lifted = 0, kept = 5;
    /* slots at corners of the refill rotation */
    const unsigned kept0 = 0x01C, back0 = 0x01E, back1 = 0x1F0, kept3 = 0x3A0, back3 = 0x3B0;
    const unsigned order[5] = {kept0, back0, back1, kept3, back3};
    long refills;
    long x;
    int i;

    open_message(g, kept0, kept, 100000, false);
    open_message(g, back0, lifted, 100000, false);
    open_message(g, back1, lifted, 100000, false);
    open_message(g, kept3, kept, 100000, false);
    open_message(g, back3, lifted, 60000, false);
    wait_words(g);
    for (i = 0; i < 5; i++)
        send_header(g, order[i], 0, 500);
    wait_words(g);
    run(g, 20);
    for (i = 0; i < 5; i++)
        gen_expect(g, table_place(g, order[i]) >= 0, "five messages outstanding");

    for (i = 0; i < 1000 && !(g->m.sched.revoked[lifted] && g->m.sched.revoked[kept]); i++)
        run(g, 1);
    gen_expect(g, g->m.sched.revoked[lifted] && g->m.sched.revoked[kept], "senders 0 and 5 revoked");
    run(g, 40);
    for (i = 0; i < 5; i++)
        gen_expect(g, g->m.bank[order[i] >> 8].pending[order[i] & 0xFF], "revoked messages pending");

    /* bank 3 reads the lifting header between its two pending slots */
    refills = g->m.stats.refill_inserts;
    send_header(g, back3, 500, 500);
    x = g->edge;
    send_header(g, back0, 500, 500);
    send_header(g, back1, 500, 500);
    wait_words(g);
    run(g, 40);
    gen_expect(g, g->m.stats.refill_inserts == refills + 3, "the refill brings back sender 0");
    gen_expect(g, first_grant(g, back3, x, g->edge) > x + 8 && first_grant(g, back0, x, g->edge) >= 0 &&
               first_grant(g, back1, x, g->edge) >= 0, "sender 0 granted after the lift");

    send_header(g, kept0, 500, 500);
    wait_words(g);
    run(g, 40);
    gen_expect(g, !g->m.sched.revoked[kept], "sender 5 lifted");
    close_all(g);
    gen_expect(g, drain(g, 600), "quiet after the refills");
}

/* refill of a lone pending slot in bank 0 */
static void revoke_refill_alone(struct gen *g)
{
    const unsigned slot = 0x04F;
    long x;
    int i;

    open_message(g, slot, 0, 100000, false);
    wait_words(g);
    send_header(g, slot, 0, 500);
    wait_words(g);
    run(g, 20);
    gen_expect(g, table_place(g, slot) >= 0, "0x04F outstanding");
    for (i = 0; i < 1000 && !g->m.sched.revoked[0]; i++)
        run(g, 1);
    run(g, 40);
    gen_expect(g, g->m.bank[0].pending[slot & 0xFF], "0x04F pending");

    send_header(g, slot, 500, 500);
    x = g->edge;
    wait_words(g);
    run(g, 40);
    gen_expect(g, first_grant(g, slot, x + 9, g->edge) >= 0, "0x04F refilled and granted after the lift");
    close_all(g);
    gen_expect(g, drain(g, 600), "quiet after the lone refill");
}

/* A lift that finds the revoked entry still listed. A header to bank 2 at
   every edge holds off its eviction past the lift, then the eight entries
   ahead of it complete. */
static void revoke_lift_listed(struct gen *g)
{
    const unsigned owner = 7, other = 8;
    const unsigned silent = 0x0C0, late = 0x2C8, shorter = 0x2C0;
    long q;
    long x;

    open_message(g, silent, owner, 100000, false);
    open_message(g, late, owner, 40000, false);
    for (unsigned i = 0; i < 8; i++)
        open_message(g, shorter + i, other, 4000 + 100 * i, false);
    wait_words(g);
    send_header(g, silent, 0, 1000);
    wait_words(g);
    run(g, 20);
    send_header(g, late, 0, 1000);
    for (unsigned i = 0; i < 8; i++)
        send_header(g, shorter + i, 0, 1000);
    wait_words(g);
    run(g, 20);
    gen_expect(g, g->m.bank[2].count == 9 && g->m.bank[2].list[8].slot == (late & 0xFF),
               "0x2C8 listed behind eight shorter messages");

    q = silent_revoke_edge(g, silent);
    gen_expect(g, q - 4 > g->edge, "time to set up before the revocation");
    run_to(g, q - 4);
    send_header(g, late, 1000, 500);
    for (int i = 0; i < 3; i++)
        send_header(g, shorter + 5, 0, 1000);
    for (unsigned i = 0; i < 8; i++)
        send_header(g, shorter + i, 1000, g->msg[shorter + i].length - 1000);
    run_to(g, q + 3);
    gen_expect(g, g->m.bank[2].list[8].slot == (late & 0xFF) && g->m.bank[2].list[8].revoked,
               "entry 8 still listed and revoked when the lift applies");
    x = g->edge;
    wait_words(g);
    run(g, 40);
    gen_expect(g, first_grant(g, late, x, x + 14) >= 0, "the lifted entry is granted as a head");
    close_all(g);
    gen_expect(g, drain(g, 600), "quiet after the listed lift");
}

/* A revoked entry is evicted at the next edge even when nothing else
   happens in its bank. Six completions follow at once, so a late eviction
   would leave it among the heads ahead of 0x0DA. */
static void revoke_evict_idle(struct gen *g)
{
    const unsigned owner = 9, other = 13;
    const unsigned silent = 0x1D0, first = 0x0D0, revoked = 0x0D9, behind = 0x0DA;
    long q;
    long x;

    open_message(g, silent, owner, 100000, false);
    for (unsigned i = 0; i < 6; i++)
        open_message(g, first + i, other, 3000 + 100 * i, false);
    for (unsigned i = 6; i < 9; i++)
        open_message(g, first + i, other, 5000 + 100 * i, false);
    open_message(g, revoked, owner, 7000, false);
    open_message(g, behind, other, 8000, false);
    wait_words(g);
    send_header(g, silent, 0, 1000);
    wait_words(g);
    run(g, 20);

    /* 0x0D6 to 0x0D8 listed by empty headers, with nothing to grant */
    for (unsigned i = 0; i < 6; i++)
        send_header(g, first + i, 0, 1000);
    for (unsigned i = 6; i < 9; i++)
        send_header(g, first + i, 0, 0);
    send_header(g, revoked, 0, 1000);
    send_header(g, behind, 0, 1000);
    wait_words(g);
    run(g, 20);
    gen_expect(g, g->m.bank[0].count == 11 && g->m.bank[0].list[9].slot == (revoked & 0xFF),
               "0x0D9 listed at entry 9");

    q = silent_revoke_edge(g, silent);
    gen_expect(g, q - 2 > g->edge, "time to set up before the revocation");
    run_to(g, q - 2);
    send_header(g, first, 0, 1000);
    run(g, 2);
    for (unsigned i = 0; i < 6; i++)
        send_header(g, first + i, 1000, g->msg[first + i].length - 1000);
    run_to(g, q + 4);
    gen_expect(g, g->m.bank[0].count == 10 && g->m.bank[0].list[9].slot == (behind & 0xFF),
               "0x0D9 evicted at the edge after the revocation");
    x = g->edge;
    wait_words(g);
    run(g, 30);
    gen_expect(g, first_grant(g, behind, x, g->edge) == q + 13, "0x0DA granted as soon as it is a head");
    close_all(g);
    gen_expect(g, drain(g, 600), "quiet after the idle eviction");
}

/* Eight outstanding at degree 8: the fed ones stay past the timeout, the
   silent one in the last place is revoked on time, and a shorter ninth
   takes its place at once. */
static void revoke_full_table(struct gen *g)
{
    const unsigned waiting = 0x070;
    unsigned slot[8];
    long q;
    long x;

    for (unsigned i = 0; i < 8; i++) {
        slot[i] = (i % 4) << 8 | (0x60 + i);
        open_message(g, slot[i], 60 + i, 1000000 + 1000 * i, false);
    }
    open_message(g, waiting, 70, 500000, false);
    wait_words(g);
    for (unsigned i = 0; i < 8; i++) {
        send_header(g, slot[i], 0, 500);
        run(g, 4);
    }
    wait_words(g);
    run(g, 20);
    for (unsigned i = 0; i < 8; i++)
        gen_expect(g, table_place(g, slot[i]) == (int)i, "table places in grant order");

    q = silent_revoke_edge(g, slot[7]);
    x = g->edge;
    while (g->edge < q + 20) {
        if ((g->edge - x) % 40 == 0 && g->edge < q + 10)
            for (unsigned i = 0; i < 7; i++)
                send_next(g, slot[i], 100);
        if (g->edge == q - 40)
            send_header(g, waiting, 0, 500);
        run(g, 1);
    }
    gen_expect(g, g->m.revoke_count > 0 && !g->m.sched.revoked[63], "only the silent sender revoked");
    gen_expect(g, grants_to(g, waiting, x, q) == 0, "the ninth waits while eight are outstanding");
    gen_expect(g, first_grant(g, waiting, q, q + 3) == q + 3, "the ninth granted right after the revocation");
    close_all(g);
    gen_expect(g, drain(g, 600), "quiet after the full table");
}

/* Refills that walk the search tree of every bank. Sender 0x10A has
   bit 8 set, which the lifting header must carry to the scheduler. Credits
   are held while the seven other messages get their first header, so they
   are listed but never granted and have headroom once they come back. */
static void revoke_refill_tree(struct gen *g)
{
    const unsigned owner = 0x10A, other = 0x031;
    const unsigned silent = 0x0C8, dummy = 0x0E0;
    /* Ascending length, so the slots that a wrong search would bring back
       late are granted first. The last comes back with 1000 bytes to go,
       which is less than WINDOW. */
    const unsigned waiting[7] = {0x169, 0x27C, 0x388, 0x3B8, 0x1A2, 0x223, 0x364};
    long x;
    int i;

    /* 0x364 opened a second time, so its generation bit is 0 again */
    open_message(g, waiting[6], owner, 2500, false);
    wait_words(g);
    close_message(g, waiting[6]);
    wait_words(g);

    g->t.credit_hold = true;
    open_message(g, silent, owner, 100000, false);
    open_message(g, dummy, other, 1000000, false);
    for (i = 0; i < 6; i++)
        open_message(g, waiting[i], owner, 20000 + 1000 * i, false);
    open_message(g, waiting[6], owner, 2500, false);
    wait_words(g);
    send_header(g, silent, 0, 500);
    wait_words(g);
    run(g, 20);
    gen_expect(g, table_place(g, silent) >= 0, "0x0C8 outstanding");

    /* spend the credits on another sender */
    for (i = 0; i < 40 && g->m.sched.credits > 0; i++) {
        send_next(g, dummy, 100);
        run(g, 8);
    }
    gen_expect(g, g->m.sched.credits == 0, "credits spent");
    close_message(g, dummy);
    wait_words(g);
    for (i = 0; i < 6; i++)
        send_header(g, waiting[i], 0, 500);
    send_header(g, waiting[6], 0, 1500);
    wait_words(g);
    run(g, 20);
    for (i = 0; i < 7; i++)
        gen_expect(g, table_place(g, waiting[i]) < 0, "listed without a grant");

    for (i = 0; i < 1000 && !g->m.sched.revoked[owner]; i++)
        run(g, 1);
    gen_expect(g, g->m.sched.revoked[owner], "sender 0x10A revoked");
    run(g, 40);
    gen_expect(g, g->m.bank[0].pending[silent & 0xFF], "0x0C8 pending");
    for (i = 0; i < 7; i++)
        gen_expect(g, g->m.bank[waiting[i] >> 8].pending[waiting[i] & 0xFF], "revoked messages pending");
    g->t.credit_hold = false;
    run(g, 60);

    send_header(g, silent, 500, 500);
    x = g->edge;
    wait_words(g);
    run(g, 60);
    gen_expect(g, !g->m.sched.revoked[owner], "sender 0x10A lifted");
    gen_expect(g, first_grant(g, silent, x + 9, g->edge) >= 0, "0x0C8 granted after the lift");
    for (i = 0; i < 7; i++)
        gen_expect(g, first_grant(g, waiting[i], x, g->edge) >= 0, "each refilled message granted");

    /* Revoked once more, all granted up to their limits. Only 0x364 gets
       a header, which lifts the sender and leaves nothing to grant. */
    for (i = 0; i < 1000 && !g->m.sched.revoked[owner]; i++)
        run(g, 1);
    gen_expect(g, g->m.sched.revoked[owner], "sender 0x10A revoked again");
    run(g, 40);
    send_header(g, waiting[6], 1500, 500);
    x = g->edge;
    wait_words(g);
    run(g, 60);
    gen_expect(g, !g->m.sched.revoked[owner], "sender 0x10A lifted again");
    gen_expect(g, grants_to(g, waiting[6], x, g->edge) == 0, "no grant beyond the end of 0x364");
    close_all(g);
    gen_expect(g, drain(g, 600), "quiet after the tree refills");
}

/* Slot 0x2FF turns pending by revocation while its bank has nothing to
   read, so the refill search was empty at the two edges before. The memory
   still holds the read of 0x2F1 from then, and none of it may list 0x2FF. */
static void revoke_evict_last_slot(struct gen *g)
{
    const unsigned silent = 0x2FF, other = 0x2F1;
    long x;

    open_message(g, silent, 0x150, 100000, false);
    open_message(g, other, 0x151, 100000, false);
    wait_words(g);
    send_header(g, silent, 0, 500);
    wait_words(g);
    run(g, 100);
    send_header(g, other, 0, 500);
    wait_words(g);
    run(g, 20);
    send_header(g, other, 500, 500);
    wait_words(g);
    run(g, 20);

    run_to_revoke(g, 1000);
    gen_expect(g, g->m.sched.revoked[0x150] && !g->m.sched.revoked[0x151], "sender 0x150 revoked first");
    run(g, 20);
    gen_expect(g, g->m.bank[2].pending[silent & 0xFF] && g->m.bank[2].count == 1, "0x2FF pending");

    send_header(g, silent, 500, 500);
    x = g->edge;
    wait_words(g);
    run(g, 40);
    gen_expect(g, first_grant(g, silent, x + 9, g->edge) >= 0, "0x2FF refilled and granted after the lift");
    close_all(g);
    gen_expect(g, drain(g, 600), "quiet after the last-slot eviction");
}

/* Eight silent messages, one in each table place, are revoked in turn,
   and each revocation lets one of eight shorter waiting messages in. */
static void revoke_every_place(struct gen *g, unsigned silent_sender, unsigned waiting_sender)
{
    unsigned silent[8], waiting[8];
    unsigned seen = 0;
    long x;

    for (unsigned i = 0; i < 8; i++) {
        silent[i] = (i % 4) << 8 | (0x90 + i);
        waiting[i] = (i % 4) << 8 | (0xA0 + i);
        open_message(g, silent[i], silent_sender + i, 800000 + 1000 * i, false);
        open_message(g, waiting[i], waiting_sender + i, 400000 + 1000 * i, false);
    }
    wait_words(g);
    for (unsigned i = 0; i < 8; i++) {
        send_header(g, silent[i], 0, 500);
        run(g, 5);
    }
    wait_words(g);
    run(g, 20);
    for (unsigned i = 0; i < 8; i++)
        gen_expect(g, table_place(g, silent[i]) == (int)i, "one silent message in each place");
    for (unsigned i = 0; i < 8; i++)
        send_header(g, waiting[i], 0, 500);
    wait_words(g);

    /* Each silent sender stays revoked from its revocation on, as nothing
       of its message arrives. */
    x = g->edge;
    for (long i = 0; i < 4L * g->m.timeout && seen != 0xFFu; i++) {
        run(g, 1);
        for (unsigned k = 0; k < 8; k++) {
            if (g->m.sched.revoked[silent_sender + k])
                seen |= 1u << k;
            else
                gen_expect(g, !(seen >> k & 1u), "no silent sender lifted");
        }
    }
    run(g, 20);
    for (unsigned i = 0; i < 8; i++) {
        gen_expect(g, g->m.sched.revoked[silent_sender + i], "every silent sender revoked");
        gen_expect(g, first_grant(g, waiting[i], x, g->edge) >= 0, "every waiting message granted");
    }
    close_all(g);
    gen_expect(g, drain(g, 600), "quiet after the revocations in every place");
}

/* Senders that may be revoked at once, watched for lifts without their event */

struct many_watch {
    unsigned first;         /* lowest sender */
    unsigned count;
    unsigned armed;         /* senders whose lift event was accepted */
    long lifted[8];         /* edge of each sender's lift, or -1 */
};

/* Runs edges, and fails if a sender without its event is lifted. */
static void many_run(struct gen *g, struct many_watch *w, long cycles)
{
    for (long i = 0; i < cycles; i++) {
        run(g, 1);
        for (unsigned k = 0; k < w->count; k++) {
            if (w->lifted[k] >= 0 || g->m.sched.revoked[w->first + k])
                continue;
            gen_expect(g, w->armed >> k & 1u, "no sender lifted before its event");
            w->lifted[k] = g->edge - 1;
        }
    }
}

/* the queued words taken, returns the edge of the last */
static long many_words(struct gen *g, struct many_watch *w)
{
    long edge = -1;

    while (g->hdr_count > 0 || g->host_count > 0) {
        edge = g->edge;
        many_run(g, w, 1);
    }
    return edge;
}

/* The lifted senders' waiting messages are granted, and their messages
   are then closed so that nothing of them falls silent again. */
static void many_granted(struct gen *g, struct many_watch *w, unsigned mask,
                         const unsigned *silent, const unsigned *waiting)
{
    many_run(g, w, 30);
    for (unsigned k = 0; k < w->count; k++) {
        if (!(mask >> k & 1u))
            continue;
        gen_expect(g, first_grant(g, waiting[k], w->lifted[k], g->edge) > w->lifted[k],
                   "the waiting message granted after the lift");
        if (g->msg[silent[k]].state == MSG_OPEN)
            close_message(g, silent[k]);
        close_message(g, waiting[k]);
    }
    many_words(g, w);
    many_run(g, w, 10);
}

/* Every sender is revoked once, eight at a time, each with a silent message
   and a waiting one that gets its first bytes from a sender that is not
   revoked. The lifts rotate over a close of the silent message, another
   sender's header that completes it, an own header to the waiting message
   and an own header that completes the silent one. Each sender keeps its
   own record and its own revoked bit, so each must stay revoked until its
   event, and its waiting message is granted after it. */
static void revoke_every_sender(struct gen *g)
{
    for (unsigned round = 0; round < OCC_SENDERS / 8; round++) {
        struct many_watch w = {.first = 8 * round, .count = 8};
        unsigned silent[8], waiting[8];
        uint32_t revokes = g->m.revoke_count;

        for (unsigned k = 0; k < 8; k++) {
            silent[k] = (k % 4) << 8 | (0xF0 + k);
            waiting[k] = ((k + 1) % 4) << 8 | (0xF8 + k);
            w.lifted[k] = -1;
            open_message(g, silent[k], w.first + k, 3000, false);
            open_message(g, waiting[k], w.first + k, 100000, false);
        }
        wait_words(g);
        for (unsigned k = 0; k < 8; k++)
            send_header(g, silent[k], 0, 500);
        wait_words(g);
        for (long i = 0; i < 4L * g->m.timeout && g->m.revoke_count != revokes + 8; i++)
            run(g, 1);
        gen_expect(g, g->m.revoke_count == revokes + 8, "eight senders of the round revoked");

        for (unsigned k = 0; k < 8; k++)
            send_header_as(g, waiting[k], (w.first + k) ^ 0x100, 0, 500);
        many_words(g, &w);
        many_run(g, &w, 20);
        for (unsigned k = 0; k < 8; k++) {
            gen_expect(g, g->m.sched.revoked[w.first + k], "every sender of the round still revoked");
            switch ((k + round) % 4) {
            case 0:
                close_message(g, silent[k]);
                break;
            case 1:
                send_header_as(g, silent[k], (w.first + k) ^ 0x100, 500, 2500);
                break;
            case 2:
                send_header(g, waiting[k], 500, 500);
                break;
            default:
                send_header(g, silent[k], 500, 2500);
                break;
            }
            w.armed |= 1u << k;
            many_words(g, &w);
            many_run(g, &w, 3);
        }

        /* A silent message left open would rank ahead of the waiting ones
           without headroom, so it is closed once its sender is lifted. */
        many_run(g, &w, 20);
        for (unsigned k = 0; k < 8; k++)
            if (g->msg[silent[k]].state == MSG_OPEN)
                close_message(g, silent[k]);
        many_words(g, &w);
        many_granted(g, &w, 0xFFu, silent, waiting);
        for (unsigned k = 0; k < 8; k++)
            gen_expect(g, w.lifted[k] >= 0, "every sender of the round lifted");
        gen_expect(g, g->m.revoke_count == revokes + 8, "each sender of the round revoked once");
    }
}

/* Every sender is revoked four times, eight at a time, and each time lifted
   by its record alone: a close of its silent message, or another sender's
   header that completes it. Each sender meets both events with its silent
   slot and with the slot's complement, so each record bit is matched as 0
   and as 1 on both paths. In the first two passes the events of senders 2p
   and 2p + 1 release both records at one edge, and the lower sender must
   be lifted first. In the last two each record is released alone, which a
   partner released beside it would hide. The waiting messages are granted
   a few edges after their lifts, so the lift edges show at the pins. */
static void revoke_every_record(struct gen *g, unsigned pass)
{
    const unsigned flip = pass & 1 ? 0x3FF : 0;
    const unsigned closer = pass >> 1 & 1;
    const bool together = closer == 0;

    for (unsigned round = 0; round < OCC_SENDERS / 8; round++) {
        struct many_watch w = {.first = 8 * round, .count = 8};
        unsigned silent[8], waiting[8];
        uint32_t revokes = g->m.revoke_count;

        for (unsigned k = 0; k < 8; k++) {
            unsigned sender = w.first + k;

            silent[k] = ((sender & 3) << 8 | (sender >> 2) << 1) ^ flip;
            waiting[k] = silent[k] ^ 1;
            w.lifted[k] = -1;
            open_message(g, silent[k], sender, 3000, false);
            open_message(g, waiting[k], sender, 100000, false);
        }
        wait_words(g);
        for (unsigned k = 0; k < 8; k++)
            send_header(g, silent[k], 0, 500);
        wait_words(g);
        for (long i = 0; i < 4L * g->m.timeout && g->m.revoke_count != revokes + 8; i++)
            run(g, 1);
        gen_expect(g, g->m.revoke_count == revokes + 8, "eight senders of the round revoked");

        for (unsigned k = 0; k < 8; k++)
            send_header_as(g, waiting[k], (w.first + k) ^ 0x100, 0, 500);
        many_words(g, &w);
        many_run(g, &w, 20);

        /* senders 2p and 2p + 1, a close for one and a header for the other */
        for (unsigned low = 0; low < 8; low += 2) {
            const struct occ_revocation *record = &g->m.sched.record[w.first + low];
            unsigned closed = low + closer, completed = low + 1 - closer;

            gen_expect(g, g->m.sched.revoked[w.first + low] && g->m.sched.revoked[w.first + low + 1],
                       "both senders of the pair still revoked");
            if (together) {
                close_message(g, silent[closed]);
                send_header_as(g, silent[completed], (w.first + completed) ^ 0x100, 500, 2500);
                w.armed |= 3u << low;
                many_words(g, &w);
                for (int i = 0; i < 40 && !record[0].released && w.lifted[low] < 0; i++)
                    many_run(g, &w, 1);
                gen_expect(g, record[0].released && record[1].released, "both records released at one edge");
                many_run(g, &w, 6);
                gen_expect(g, w.lifted[low + 1] == w.lifted[low] + 1, "the lower sender lifted first");
                continue;
            }
            for (unsigned k = low; k < low + 2; k++) {
                if (k == closed)
                    close_message(g, silent[k]);
                else
                    send_header_as(g, silent[k], (w.first + k) ^ 0x100, 500, 2500);
                w.armed |= 1u << k;
                many_words(g, &w);
                for (int i = 0; i < 40 && w.lifted[k] < 0; i++) {
                    gen_expect(g, !g->m.sched.record[w.first + (k ^ 1)].released, "one record released at a time");
                    many_run(g, &w, 1);
                }
                gen_expect(g, w.lifted[k] >= 0, "the sender lifted by its own record");
            }
        }

        many_run(g, &w, 20);
        for (unsigned k = 0; k < 8; k++)
            if (g->msg[silent[k]].state == MSG_OPEN)
                close_message(g, silent[k]);
        many_words(g, &w);
        many_granted(g, &w, 0xFFu, silent, waiting);
        for (unsigned k = 0; k < 8; k++)
            gen_expect(g, first_grant(g, waiting[k], w.lifted[k], g->edge) <= w.lifted[k] + 10,
                       "each waiting message granted within ten edges of its lift");
        gen_expect(g, g->m.revoke_count == revokes + 8, "each sender of the round revoked once");
    }
}

/* Sender 0x5B's two waiting messages are bank 0's heads 1 and 3, behind
   heads without headroom, when its silent message is revoked. Eight are
   outstanding until then, so the place that the revocation frees must not
   go to either of them in the edges before the bank drops them. */
static void revoke_recent_heads(struct gen *g)
{
    const unsigned owner = 0x5B;
    const unsigned first = 0x1B0, head0 = 0x0B0, head1 = 0x0B1, head2 = 0x0B2, head3 = 0x0B3;
    unsigned silent[8] = {first, head0, head2, 0x1B4, 0x2B4, 0x2B5, 0x3B4, 0x3B5};
    unsigned sender[8] = {owner, 0x5C, 0x5D, 0x5E, 0x5F, 0x61, 0x62, 0x63};
    long q;

    open_message(g, head1, owner, 150000, false);
    open_message(g, head3, owner, 250000, false);
    open_message(g, head0, sender[1], 100000, false);
    open_message(g, head2, sender[2], 200000, false);
    open_message(g, first, owner, 300000, false);
    for (unsigned i = 3; i < 8; i++)
        open_message(g, silent[i], sender[i], 300000 + 1000 * i, false);
    wait_words(g);
    for (unsigned i = 0; i < 8; i++) {
        send_header(g, silent[i], 0, 500);
        run(g, 5);
    }
    wait_words(g);
    run(g, 20);
    for (unsigned i = 0; i < 8; i++)
        gen_expect(g, table_place(g, silent[i]) == (int)i, "eight outstanding, 0x1B0 first");
    send_header(g, head1, 0, 500);
    send_header(g, head3, 0, 500);
    wait_words(g);
    run(g, 20);
    gen_expect(g, g->m.bank[0].list[1].slot == (head1 & 0xFF) && g->m.bank[0].list[3].slot == (head3 & 0xFF),
               "0x0B1 and 0x0B3 are bank 0's heads 1 and 3");

    q = run_to_revoke(g, 1000);
    gen_expect(g, g->m.sched.revoked[owner], "sender 0x5B revoked first");
    run(g, 20);
    gen_expect(g, grants_to(g, head1, q, g->edge) == 0 && grants_to(g, head3, q, g->edge) == 0,
               "no grant to the revoked sender's heads");
    close_all(g);
    gen_expect(g, drain(g, 600), "quiet after the revoked heads");
}

/* A sender that overruns its grant: the header that ends the message
   reaches the table at the edge that picks the same message again for the
   header before it. The message is bank 2's head 3, behind three granted
   ones, and leaves the table at that edge, so its silence afterwards
   revokes nobody. */
static void revoke_overrun_at_pick(struct gen *g)
{
    const unsigned slot = 0x2C4, sender = 0x1C4;
    uint32_t revokes;

    open_message(g, slot, sender, 6000, false);
    for (unsigned i = 0; i < 3; i++)
        open_message(g, 0x2C0 + i, 0x1C0 + i, 3000 + 500 * i, false);
    wait_words(g);
    for (unsigned i = 0; i < 3; i++)
        send_header(g, 0x2C0 + i, 0, 500);
    send_header(g, slot, 0, 500);
    wait_words(g);
    run(g, 20);
    gen_expect(g, table_place(g, slot) >= 0 && g->m.bank[2].list[3].slot == (slot & 0xFF),
               "0x2C4 outstanding as bank 2's head 3");
    send_header(g, slot, 500, 100);
    send_header(g, slot, 600, 5400);
    wait_words(g);
    run(g, 20);
    gen_expect(g, table_place(g, slot) < 0, "0x2C4 complete and gone from the table");
    for (unsigned i = 0; i < 3; i++)
        close_message(g, 0x2C0 + i);
    wait_words(g);
    revokes = g->m.revoke_count;
    run(g, g->m.timeout + 50);
    gen_expect(g, g->m.revoke_count == revokes, "no revocation after the overrun");
    close_all(g);
    gen_expect(g, drain(g, 600), "quiet after the overrun");
}

/* Three table entries due at one edge. Two pairs of timers restart together
   (an arrival beside each of two first grants, which the held credits let
   through on consecutive edges), so one entry is still due from the edge
   before when the second pair expires. An arrival meets the first due entry
   and a close the second at that edge, and the revocation falls to the third,
   in table place 5. Its sender 0x1A6 has bit 6 clear. */
static void revoke_third_due(struct gen *g)
{
    const unsigned first = 0x0D8, spare = 0x1D9, second = 0x2DA, later3 = 0x3DB, later4 = 0x0DC;
    const unsigned met = 0x1DD, third = 0x2DE;
    const unsigned sender = 0x1A0;
    const unsigned early[5] = {first, spare, second, later3, later4};
    long start;
    long due;
    long q;

    g->t.credit_hold = true;
    for (unsigned i = 0; i < 5; i++)
        open_message(g, early[i], sender + i, 400000 + 1000 * i, false);
    open_message(g, met, sender + 5, 100000, false);
    open_message(g, third, sender + 6, 150000, false);
    wait_words(g);
    for (unsigned i = 0; i < 5; i++) {
        send_header(g, early[i], 0, 500);
        run(g, 5);
    }
    wait_words(g);
    run(g, 20);
    for (unsigned i = 0; i < 5; i++)
        gen_expect(g, table_place(g, early[i]) == (int)i, "five outstanding in places 0 to 4");

    /* spend the credits, then free place 1 */
    for (int i = 0; i < 40 && g->m.sched.credits > 0; i++) {
        send_next(g, spare, 100);
        run(g, 8);
    }
    gen_expect(g, g->m.sched.credits == 0, "credits spent");
    close_message(g, spare);
    send_header(g, met, 0, 500);
    send_header(g, third, 0, 500);
    wait_words(g);
    run(g, 20);
    gen_expect(g, table_place(g, spare) < 0 && !outstanding(g, met) && !outstanding(g, third),
               "place 1 free, two messages listed without credit");

    /* Repeated bytes restart the timers of places 0 and 2 at the edges that
       insert the two new messages, and those of places 3 and 4 after them. */
    start = g->edge;
    send_header(g, first, 0, 100);
    send_header(g, second, 0, 100);
    send_header(g, later3, 0, 100);
    send_header(g, later4, 0, 100);
    run(g, 2);
    g->credit_extra = 2;
    wait_words(g);
    run(g, 12);
    gen_expect(g, table_place(g, met) == 1 && table_place(g, third) == 5, "new messages in places 1 and 5");
    gen_expect(g, first_grant(g, third, start, g->edge) == first_grant(g, met, start, g->edge) + 1,
               "grants at consecutive edges");
    gen_expect(g, g->m.sched.table[0].timer == g->m.sched.table[1].timer &&
               g->m.sched.table[2].timer == g->m.sched.table[5].timer &&
               g->m.sched.table[0].timer == g->m.sched.table[2].timer + 1, "two pairs of timers");

    /* place 0 is revoked one edge before the other three are due */
    due = silent_revoke_edge(g, first) + 1;
    run_to(g, due - 5);
    send_header(g, met, 0, 100);
    close_message(g, second);
    q = run_to_revoke(g, g->m.timeout);
    gen_expect(g, q == due - 1 && g->m.sched.revoked[sender], "place 0 revoked first");
    q = run_to_revoke(g, 2);
    gen_expect(g, q == due && g->m.sched.revoked[sender + 6] && !g->m.sched.revoked[sender + 5] &&
               table_place(g, met) == 1 && !outstanding(g, third), "the third due entry revoked");

    g->t.credit_hold = false;
    close_all(g);
    gen_expect(g, drain(g, 2 * (long)g->m.timeout), "quiet after the third due entry");
}

/* revoke: silence, the next shortest, lifts, and revoked senders that fill the list */

static void case_revoke(const char *dir)
{
    struct gen *g = &G;
    const unsigned a = 0x003, b = 0x107, c = 0x20B;
    const unsigned live = 0x170;
    long q;
    long refills;

    gen_begin(g, dir, "revoke", 0, 2048, 300, 0x7E0C);
    reg_wait(g);
    reg_write(g, OCC_REG_FILTER, 0);
    run_to(g, g->quiet_until);
    g->t.react_min = 3;
    g->t.react_max = 8;
    g->t.credit_min = 3;
    g->t.credit_max = 8;
    g->t.packet_min = 300;
    g->t.packet_max = 900;
    g->t.rate = 70;

    /* degree 1: the shortest message goes silent, is revoked, and the next takes over */
    g->t.depth = 3700;
    open_message(g, a, 10, 30000, true);
    open_message(g, b, 11, 50000, true);
    open_message(g, c, 12, 70000, true);
    g->msg[a].stop_at = 9000;
    g->t.headers = true;
    wait_words(g);
    q = run_to_revoke(g, 3000);
    gen_expect(g, g->m.sched.revoked[10], "sender 10 revoked");
    run(g, 60);
    gen_expect(g, grants_to(g, b, q, q + 40) > 0, "grants move to the next shortest message");

    /* a header from the revoked sender lifts it */
    g->msg[a].stop_at = g->msg[a].length;
    g->msg[a].auto_send = false;
    send_next(g, a, 400);
    wait_words(g);
    run(g, 10);
    gen_expect(g, !g->m.sched.revoked[10] && g->m.stats.lifts == 1, "header from sender 10 lifts it");
    g->msg[a].auto_send = true;
    run(g, 600);
    close_all(g);
    drain(g, 600);

    /* degree 8: a revoked sender holds bank 3's four shortest messages */
    g->t.depth = 0;
    for (unsigned i = 0; i < 4; i++) {
        open_message(g, 0x310 + i, 20, 9000 + 200 * i, true);
        g->msg[0x310 + i].stop_at = 4000;
    }
    open_message(g, 0x320, 21, 60000, true);
    open_message(g, 0x321, 21, 64000, true);
    g->t.headers = true;
    wait_words(g);
    q = run_to_revoke(g, 3000);
    gen_expect(g, g->m.sched.revoked[20], "sender 20 revoked");
    run(g, 100);
    gen_expect(g, grants_to(g, 0x320, q, q + 100) + grants_to(g, 0x321, q, q + 100) > 0,
               "sender 21 takes the heads of bank 3");
    refills = g->m.stats.refill_inserts;
    g->msg[0x310].stop_at = g->msg[0x310].length;
    g->msg[0x310].auto_send = false;
    send_next(g, 0x310, 300);
    wait_words(g);
    g->msg[0x310].auto_send = true;
    run(g, 400);
    gen_expect(g, g->m.stats.refill_inserts >= refills + 3, "the refill brings back sender 20 after the lift");
    close_all(g);
    drain(g, 600);

    /* a revoked sender fills bank 1's list while a longer live message waits */
    traffic_off(g);
    for (unsigned i = 0; i < 30; i++)
        open_message(g, 0x140 + i, 30, 20000 + 97 * i, false);
    open_message(g, live, 31, 150000, false);
    wait_words(g);
    for (unsigned i = 0; i < 30; i++)
        send_header(g, 0x140 + i, 0, 1000);
    send_header(g, live, 0, 1000);
    wait_words(g);
    run(g, 10);
    gen_expect(g, g->m.bank[1].count == OCC_SORT_DEPTH && g->m.bank[1].pending[live & 0xFF],
               "bank 1 full, the live message pending");
    q = run_to_revoke(g, 1000);
    gen_expect(g, g->m.sched.revoked[30], "sender 30 revoked");
    run(g, 200);
    gen_expect(g, grants_to(g, live, q, q + 200) > 0, "the live message is refilled and granted");
    close_all(g);
    drain(g, 600);

    /* four opened messages that never receive data do not block a fifth */
    for (unsigned i = 0; i < 4; i++)
        open_message(g, 0x2A0 + i, 40 + i, 50000, false);
    open_message(g, 0x2A4, 44, 50000, true);
    g->t.headers = true;
    wait_words(g);
    q = g->edge;
    run(g, 300);
    gen_expect(g, grants_to(g, 0x2A4, q, g->edge) > 0, "the fifth message is granted");

    close_all(g);
    gen_expect(g, drain(g, 600), "quiet before the refill scenarios");
    revoke_refill(g);
    revoke_refill_alone(g);
    revoke_lift_listed(g);
    revoke_evict_idle(g);
    revoke_full_table(g);
    revoke_refill_tree(g);
    revoke_evict_last_slot(g);
    revoke_every_place(g, 0x60, 0x70);
    revoke_recent_heads(g);
    revoke_third_due(g);

    /* a timeout whose last count before expiry has bit 10 set */
    reg_wait(g);
    reg_write(g, OCC_REG_TIMEOUT, 1100);
    run_to(g, g->quiet_until);
    revoke_every_place(g, 0xC0, 0xD0);
    revoke_overrun_at_pick(g);

    /* every sender, at a shorter timeout that still outlasts the lifts */
    reg_wait(g);
    reg_write(g, OCC_REG_TIMEOUT, 120);
    run_to(g, g->quiet_until);
    revoke_every_sender(g);
    for (unsigned pass = 0; pass < 4; pass++)
        revoke_every_record(g, pass);
    finish(g);
}

/* degree: the queue depth steps the degree down to 2 and back */

static void open_long_messages(struct gen *g, unsigned base_sender)
{
    for (unsigned i = 0; i < 16; i++) {
        unsigned slot = (i % 4) << 8 | (0x40 + 3 * i);
        open_message(g, slot, base_sender + i, 2000000 + 100000 * i, true);
    }
    wait_words(g);
}

static void case_degree(const char *dir)
{
    struct gen *g = &G;
    static const unsigned ramp[] = {0, 600, 1100, 1600, 2100, 2600, 3100, 2600, 2100, 1600, 1100, 600, 0};
    static const unsigned ramp2[] = {0, 250, 450, 650, 750, 550, 350, 150, 0};
    const int steps = (int)(sizeof ramp / sizeof ramp[0]);
    const int steps2 = (int)(sizeof ramp2 / sizeof ramp2[0]);

    gen_begin(g, dir, "degree", 0, 4096, OCC_TIMEOUT_RESET, 0x0DE6);
    g->t.full_rate = true;
    g->t.packet_min = 300;
    g->t.packet_max = 1500;
    g->t.react_min = 4;
    g->t.react_max = 10;
    g->t.credit_min = 4;
    g->t.credit_max = 12;

    open_long_messages(g, 150);
    g->t.headers = true;
    for (int i = 0; i < steps; i++) {
        g->t.depth = ramp[i];
        run(g, 230);
        reg_wait(g);
        reg_read(g, OCC_REG_DEGREE);
    }
    for (unsigned d = 2; d <= 8; d++)
        gen_expect(g, g->degree_grants[d] > 0, "grants at every degree from 8 to 2");

    /* a quiet point in the middle of the range */
    g->t.depth = 2300;
    run(g, 300);
    gen_expect(g, drain(g, 2000), "quiet at degree 4");
    gen_expect(g, occ_degree_now(&g->m) == 4, "degree 4 at the quiet point");
    reg_read_quiet(g, OCC_REG_DEGREE);
    reg_read_quiet(g, OCC_REG_STATUS);

    /* other thresholds and a faster filter */
    close_all(g);
    drain(g, 500);
    reg_wait(g);
    reg_write(g, OCC_REG_FILTER, 1);
    for (unsigned n = 1; n <= 7; n++) {
        reg_wait(g);
        reg_write(g, OCC_REG_THRESH1 + n - 1, 100 * n);
    }
    run_to(g, g->quiet_until);
    reg_read_quiet(g, OCC_REG_DEGREE);

    open_long_messages(g, 180);
    g->t.headers = true;
    for (int i = 0; i < steps2; i++) {
        g->t.depth = ramp2[i];
        run(g, 200);
        reg_wait(g);
        reg_read(g, OCC_REG_DEGREE);
    }
    g->t.depth = 450;
    run(g, 200);
    gen_expect(g, drain(g, 2000), "quiet at degree 4 with the new thresholds");
    gen_expect(g, occ_degree_now(&g->m) == 4, "degree 4 with the new thresholds");
    reg_read_quiet(g, OCC_REG_DEGREE);
    reg_read_quiet(g, OCC_REG_FILTER);
    reg_read_quiet(g, OCC_REG_THRESH1 + 3);
    finish(g);
}

/* credit: exhausted, returned one by one, returned with grants, saturated */

static void case_credit(const char *dir)
{
    struct gen *g = &G;
    long grants;
    long both = 0;
    long start;

    gen_begin(g, dir, "credit", 0, 4096, OCC_TIMEOUT_RESET, 0xC4ED);
    g->t.rate = 80;
    g->t.packet_min = 300;
    g->t.packet_max = 1200;
    g->t.react_min = 3;
    g->t.react_max = 8;
    g->t.credit_min = 1;
    g->t.credit_max = 3;
    for (unsigned i = 0; i < 8; i++)
        open_message(g, (i % 4) << 8 | (0x30 + i), 170 + i, 1000000 + 50000 * i, true);
    wait_words(g);

    /* the transmit scheduler keeps every credit */
    g->t.credit_hold = true;
    g->t.headers = true;
    for (int i = 0; i < 600 && g->m.sched.credits > 0; i++)
        run(g, 1);
    gen_expect(g, g->m.sched.credits == 0, "credits exhausted");
    run(g, 50);
    grants = g->grants;
    run(g, 150);
    gen_expect(g, g->grants == grants, "no grant without a credit");
    reg_wait(g);
    reg_read(g, OCC_REG_STATUS);
    run(g, 100);

    /* one credit at a time, each spent by the pick three edges after its edge */
    for (int i = 0; i < 10; i++) {
        long edge = g->edge;
        g->credit_release = 1;
        run(g, 30);
        gen_expect(g, g->pin_credit[edge] && g->pick_at[edge + 3], "a returned credit is spent at c + 3");
    }

    /* returns let go, many in the cycle of a grant */
    g->t.credit_hold = false;
    g->t.credit_min = 0;
    g->t.credit_max = 2;
    start = g->edge;
    run(g, 1500);
    for (long e = start; e < g->edge; e++)
        both += g->pin_credit[e] && g->grant_slot[e] >= 0;
    gen_expect(g, both >= 20, "credit returns in grant cycles");

    /* more returns than grants: the count stops at 255 */
    gen_expect(g, drain(g, 2000), "credit drains");
    gen_expect(g, g->m.sched.credits == OCC_CREDITS_INIT, "all credits back");
    reg_read_quiet(g, OCC_REG_STATUS);
    g->credit_extra = 250;
    run(g, 260);
    gen_expect(g, g->m.sched.credits == OCC_CREDITS_MAX, "credits saturate at 255");
    reg_read_quiet(g, OCC_REG_STATUS);

    /* grants again from a full count */
    g->t.headers = true;
    g->t.credit_min = 2;
    g->t.credit_max = 10;
    run(g, 800);
    finish(g);
}

/* slots: open, close, reuse, completion and drops */

static void case_slots(const char *dir)
{
    struct gen *g = &G;
    long x;
    uint32_t drops;
    int i;

    gen_begin(g, dir, "slots", 0, 4096, 400, 0x5107);
    g->t.rate = 70;
    g->t.packet_min = 300;
    g->t.packet_max = 1200;
    g->t.react_min = 3;
    g->t.react_max = 8;
    g->t.credit_min = 2;
    g->t.credit_max = 6;
    g->t.close_min = 2;
    g->t.close_max = 6;
    g->t.headers = true;

    /* completion, then the host closes it */
    open_message(g, 0x011, 60, 20000, true);
    g->msg[0x011].auto_close = true;
    g->t.host = true;
    g->t.target_open = 0;
    for (i = 0; i < 3000 && g->msg[0x011].state != MSG_FREE; i++)
        run(g, 1);
    gen_expect(g, g->msg[0x011].state == MSG_FREE, "message completes and is closed");

    /* close of an outstanding message */
    open_message(g, 0x012, 61, 200000, true);
    for (i = 0; i < 1000 && !outstanding(g, 0x012); i++)
        run(g, 1);
    gen_expect(g, outstanding(g, 0x012), "message outstanding");
    close_message(g, 0x012);
    run(g, 10);
    gen_expect(g, !outstanding(g, 0x012), "close ends the outstanding message");

    /* close with bytes outstanding, reopen, two back-to-back headers */
    open_message(g, 0x115, 62, 100000, true);
    for (i = 0; i < 2000 && !(g->msg[0x115].grants >= 3 && outstanding(g, 0x115)); i++)
        run(g, 1);
    gen_expect(g, outstanding(g, 0x115), "0x115 outstanding");
    g->msg[0x115].auto_send = false;
    close_message(g, 0x115);
    open_message(g, 0x115, 63, 80000, false);
    wait_words(g);
    send_header(g, 0x115, 0, 1500);
    send_header(g, 0x115, 1500, 1500);
    x = g->edge;
    wait_words(g);
    run(g, 12);
    expect_grant(g, x, 0x115, "reopened message, first header");
    expect_grant(g, x + 1, 0x115, "reopened message, second header");
    gen_expect(g, g->grant_offset[x + 8] == 1500 + 4096 && g->grant_offset[x + 9] == 3000 + 4096,
               "reopened message starts from its own window");
    g->msg[0x115].auto_send = true;

    /* reopen while a grant update is in flight */
    open_message(g, 0x116, 64, 300000, true);
    for (i = 0; i < 2000 && g->msg[0x116].grants < 2; i++)
        run(g, 1);
    for (i = 0; i < 2000 && !pick_ahead(g, 0x116); i++)
        run(g, 1);
    gen_expect(g, pick_ahead(g, 0x116), "a pick for 0x116 is coming");
    open_message(g, 0x116, 65, 90000, true);
    x = g->edge;
    run(g, 300);
    gen_expect(g, grants_to(g, 0x116, x + 10, g->edge) > 0, "reopened 0x116 is granted");

    /* stale in-flight offsets after a close and reopen */
    g->t.headers = false;
    open_message(g, 0x117, 66, 400000, false);
    wait_words(g);
    for (i = 0; i < 60; i++) {
        if (i >= 8 && pick_ahead(g, 0x117))
            break;
        send_next(g, 0x117, 600);
        run(g, 1);
    }
    gen_expect(g, i < 60, "back-to-back grants to 0x117");
    close_message(g, 0x117);
    open_message(g, 0x117, 67, 50000, true);
    run(g, 1);
    send_header_as(g, 0x117, 67, 0, 1000);
    x = g->edge;
    run(g, 12);
    expect_grant(g, x, 0x117, "first header after the reopen");
    gen_expect(g, g->grant_offset[x + 8] == 1000 + 4096, "in-flight offsets of the old message ignored");
    g->t.headers = true;

    /* degree 2: two outstanding messages free their places by completion and
       by close, while five shorter ones opened behind them wait */
    close_all(g);
    g->t.depth = 3300;
    open_message(g, 0x230, 70, 300000, true);
    open_message(g, 0x231, 71, 310000, true);
    for (i = 0; i < 2000 && !(outstanding(g, 0x230) && outstanding(g, 0x231) &&
                              occ_degree_now(&g->m) == 2); i++)
        run(g, 1);
    gen_expect(g, outstanding(g, 0x230) && outstanding(g, 0x231), "two outstanding in bank 2");
    gen_expect(g, occ_degree_now(&g->m) == 2, "degree 2");
    for (unsigned n = 0; n < 5; n++)
        open_message(g, 0x232 + n, 72 + n, 30000 + 5000 * n, true);
    wait_words(g);
    run(g, 30);
    close_message(g, 0x231);
    x = g->edge;
    for (i = 0; i < 300 && outstanding(g, 0x230); i++)
        run(g, 1);
    gen_expect(g, !outstanding(g, 0x230), "the other outstanding message completes");
    run(g, 40);
    gen_expect(g, grants_to(g, 0x232, x, g->edge) + grants_to(g, 0x233, x, g->edge) > 0,
               "the shorter messages are granted without a timeout");
    run(g, 1000);
    g->t.depth = 0;

    /* headers to closed and never-opened slots are dropped and counted */
    drops = g->m.drop_count;
    g->t.headers = false;
    run(g, 4);
    send_header_as(g, 0x011, 60, 0, 100);
    send_header_as(g, 0x3F0, 99, 0, 100);
    send_header_as(g, 0x0FF, 98, 500, 100);
    send_header_as(g, 0x1EE, 97, 0, 100);
    wait_words(g);
    close_message(g, 0x236);
    send_header_as(g, 0x236, 76, g->msg[0x236].sent, 100);
    wait_words(g);
    close_message(g, 0x3F0);
    close_message(g, 0x3F0);
    wait_words(g);
    run(g, 10);
    gen_expect(g, g->m.drop_count == drops + 5, "five drops counted");
    gen_expect(g, g->m.revoke_count == 0, "no revocation");
    g->t.headers = true;
    run(g, 300);

    /* an empty first header lists the message with nothing to grant */
    close_all(g);
    gen_expect(g, drain(g, 1000), "quiet before the empty header");
    open_message(g, 0x0A5, 120, 50000, false);
    wait_words(g);
    send_header(g, 0x0A5, 0, 0);
    x = g->edge;
    wait_words(g);
    run(g, 40);
    gen_expect(g, grants_to(g, 0x0A5, x, g->edge) == 0, "no grant after an empty header");
    send_header(g, 0x0A5, 0, 1000);
    x = g->edge;
    wait_words(g);
    run(g, 12);
    expect_grant(g, x, 0x0A5, "first header with bytes after an empty one");
    gen_expect(g, g->grant_offset[x + 8] == 1000 + 4096, "the empty header added no bytes");
    finish(g);
}

/* refill: more grant-needing messages in one bank than the list holds */

/* Refill bound at one header per cycle. Bank 2 holds seven pending messages
   of a revoked sender, and the header that lifts the sender is part of a
   stretch that reads a grant-needing message of bank 2 at every cycle. The
   shortest of the seven (0x2F0) must stay unlisted through the stretch. Once
   the read port is free, the refill must list it within 256 free read
   cycles, and its grant follows four edges after its apply edge. The six
   longer ones come first in the rotation, so it waits for seven reads. */
static void refill_full_rate(struct gen *g)
{
    const unsigned owner = 0x150, shortest = 0x2F0;
    const unsigned busy[4] = {0x210, 0x211, 0x212, 0x213};
    const int stretch = 160;
    unsigned ahead[6];
    long lifted = -1;
    long listed_at = -1;
    int free_reads = 0;
    int busy_reads = 0;

    close_all(g);
    gen_expect(g, drain(g, 2000), "quiet before the full-rate refill");
    reg_wait(g);
    reg_write(g, OCC_REG_TIMEOUT, 200);
    run_to(g, g->quiet_until);

    open_message(g, shortest, owner, 6000, false);
    for (unsigned i = 0; i < 6; i++) {
        ahead[i] = 0x2E0 + i;
        open_message(g, ahead[i], owner, 30000 + 1000 * i, false);
    }
    for (unsigned i = 0; i < 4; i++)
        open_message(g, busy[i], 0x160 + i, 2000000, false);
    wait_words(g);
    send_header(g, shortest, 0, 500);
    for (unsigned i = 0; i < 6; i++)
        send_header(g, ahead[i], 0, 500);
    wait_words(g);
    for (int i = 0; i < 1000 && !g->m.sched.revoked[owner]; i++)
        run(g, 1);
    gen_expect(g, g->m.sched.revoked[owner], "sender 0x150 revoked");
    run(g, 40);
    gen_expect(g, g->m.bank[2].pending[shortest & 0xFF] && !in_list(g, shortest), "0x2F0 pending");
    for (unsigned i = 0; i < 6; i++)
        gen_expect(g, g->m.bank[2].pending[ahead[i] & 0xFF], "the six longer ones pending");

    /* The refill keeps reading the seven in turn. Two more reads are made
       before the stretch takes the port, so it starts at 0x2E5 here and the
       rotation stands just after 0x2F0 when the port comes free again. */
    for (int i = 0; i < 20 && g->m.bank[2].pointer != (ahead[5] & 0xFF); i++)
        run(g, 1);
    gen_expect(g, g->m.bank[2].pointer == (ahead[5] & 0xFF), "rotation at 0x2E5");

    /* the stretch, with the lifting header third */
    for (int k = 0; k < stretch; k++) {
        if (k == 2)
            send_header_as(g, shortest, owner, 500, 100);
        else
            send_next(g, busy[k % 4], 64);
    }
    while (g->hdr_count > 0) {
        run(g, 1);
        if (lifted < 0 && !g->m.bank[2].revoked[owner])
            lifted = g->edge;
        if (lifted >= 0) {
            gen_expect(g, !in_list(g, shortest), "0x2F0 unlisted while every read cycle is taken");
            busy_reads += !read_free(g, 2);
        }
    }
    gen_expect(g, lifted >= 0 && busy_reads > stretch / 2, "lifted early in the stretch");

    /* free read cycles: the stage-1 cycles of the last headers are still to come */
    for (int i = 0; i < 300 && listed_at < 0; i++) {
        run(g, 1);
        free_reads += read_free(g, 2);
        if (in_list(g, shortest))
            listed_at = g->edge - 1;
    }
    gen_expect(g, listed_at >= 0 && free_reads <= 256, "0x2F0 listed within 256 free read cycles");
    gen_expect(g, free_reads >= 7 && g->m.bank[2].pointer == (shortest & 0xFF) + 1,
               "the six longer ones read first");
    run(g, 10);
    gen_expect(g, first_grant(g, shortest, listed_at, g->edge) == listed_at + 4, "0x2F0 granted after its listing");

    close_all(g);
    gen_expect(g, drain(g, 2000), "quiet after the full-rate refill");
}

static void case_refill(const char *dir)
{
    struct gen *g = &G;

    gen_begin(g, dir, "refill", 0, 2048, OCC_TIMEOUT_RESET, 0x4EF1);
    g->t.full_rate = true;
    g->t.packet_min = 200;
    g->t.packet_max = 1500;
    g->t.react_min = 3;
    g->t.react_max = 8;
    g->t.credit_min = 2;
    g->t.credit_max = 8;
    g->t.bank_mask = 1 << 1;
    g->t.slot_low = 0;
    g->t.slot_high = 200;
    g->t.target_open = 40;
    g->t.length_min = 6000;
    g->t.length_max = 120000;
    g->t.sender_low = 200;
    g->t.sender_high = 260;

    /* messages that fit in the window */
    for (unsigned i = 0; i < 6; i++)
        open_message(g, 0x1F0 + i, 300 + i, 2000, false);
    g->t.host = true;
    g->t.headers = true;
    run(g, 1200);
    gen_expect(g, g->m.stats.max_listed == OCC_SORT_DEPTH, "bank 1 list full");

    for (int phase = 0; phase < 8; phase++) {
        long refills;
        int closed = 0;

        run(g, 400);

        /* no-grant headers every cycle while a few listed messages close */
        refills = g->m.stats.refill_inserts;
        for (int k = 0; k < g->m.bank[1].count && closed < 3; k++) {
            const struct occ_entry *e = &g->m.bank[1].list[k];
            unsigned slot = 0x100 | e->slot;
            if (!e->closed && g->msg[slot].state == MSG_OPEN && g->msg[slot].from_pool) {
                close_message(g, slot);
                closed++;
            }
        }
        for (int k = 0; k < 150; k++)
            send_header(g, 0x1F0 + (unsigned)(k % 6), (uint32_t)(64 * k) % 1900, 64);
        wait_words(g);
        gen_expect(g, g->m.stats.refill_inserts >= refills + 3, "refill continues under no-grant headers");
    }
    gen_expect(g, g->m.stats.displacements > 0, "displacements from the full list");
    refill_full_rate(g);
    finish(g);
}

/* Reads of sender state under one header per cycle from distinct senders.
   The first two reads each park the update of their cycle in the received
   pair's merge buffer. The third then finds both entries busy and every
   update from a sender that is not in them, so it waits for the first edge
   without a header and must be answered within SENDER_READ_EDGES of it.
   Sender 40 sent before the stretch, so every read has an exact value. */
static void held_sender_reads(struct gen *g, unsigned addr)
{
    const unsigned slot = 0x030, target = 40, first_sender = 100;
    const long hold = 150;
    unsigned next = first_sender;
    int reads[3];
    int count = 0;
    long stop = -1;

    open_message(g, slot, target, 4000, false);
    wait_words(g);
    send_header_as(g, slot, target, 0, 700);
    send_header_as(g, slot, target, 700, 900);
    wait_words(g);
    reg_wait(g);
    reg_write(g, OCC_REG_SENDER_SEL, target);
    run(g, READ_SPAN + 1);

    while (stop < 0 || g->edge < stop) {
        if (g->hdr_count < 2) {
            gen_expect(g, next < OCC_SENDERS, "a new sender for every header");
            send_header_as(g, slot, next, 0, 64 + next % 200);
            next++;
        }
        if (count < 3 && g->edge >= reg_next_edge(g)) {
            reads[count++] = reg_read(g, addr);
            if (count == 3)
                stop = g->edge + hold;
        }
        run(g, 1);
    }
    wait_words(g);
    g->acc[reads[2]].held_until = g->edge;
    g->acc[reads[2]].answer_by = g->edge + SENDER_READ_EDGES;
    for (int i = 0; i < 3; i++)
        gen_expect(g, g->acc[reads[i]].stable, "sender 40 unchanged through the reads");
    run(g, hold);
    close_message(g, slot);
    wait_words(g);
}

/* Headers from twelve senders at consecutive edges across a step of the
   arrival stamp, which counts 1024 edges from the reset. */
static void stamp_step(struct gen *g)
{
    const unsigned slot = 0x006, first = 400;
    bool straddle = false;

    open_message(g, slot, first, 100000, false);
    wait_words(g);
    while ((g->m.cycle_count & 1023) != 1016)
        run(g, 1);
    for (unsigned i = 0; i < 12; i++)
        send_header_as(g, slot, first + i, 100 * i, 100);
    wait_words(g);
    run(g, 20);
    for (unsigned i = 0; i < 12; i++)
        straddle |= (g->m.sender_stamp[first + i] & 1023) < 4;
    gen_expect(g, straddle, "a header just after the stamp steps");
    close_all(g);
    gen_expect(g, drain(g, 1000), "quiet after the stamp step");
    g->stamp_exact = true;
    for (unsigned i = 0; i < 12; i++) {
        reg_wait(g);
        reg_write(g, OCC_REG_SENDER_SEL, first + i);
        reg_read_quiet(g, OCC_REG_SENDER_LAST);
    }
    g->stamp_exact = false;
}

/* regs: every register, under traffic and at quiet points */

static const unsigned register_map[] = {
    0x000, 0x001, 0x002, 0x003, 0x004, 0x005, 0x006, 0x007, 0x008, 0x009, 0x00A, 0x00B,
    0x00C, 0x00D, 0x00E, 0x00F, 0x010, 0x011, 0x012, 0x013, 0x014, 0x020, 0x021, 0x022,
    0x023, 0x024, 0x3FF,
};

static const unsigned quiet_map[] = {
    OCC_REG_ID, OCC_REG_CTRL, OCC_REG_WINDOW, OCC_REG_TIMEOUT, OCC_REG_FILTER, OCC_REG_DEGREE,
    OCC_REG_STATUS, OCC_REG_THRESH1, OCC_REG_THRESH7, OCC_REG_HDR_COUNT, OCC_REG_DROP_COUNT,
    OCC_REG_GRANT_COUNT, OCC_REG_REVOKE_COUNT,
};

static void regs_traffic(struct gen *g)
{
    g->t.headers = true;
    g->t.full_rate = true;
    g->t.host = true;
    g->t.target_open = 24;
    g->t.length_min = 10000;
    g->t.length_max = 200000;
    g->t.small_percent = 20;
    g->t.sender_low = 1;
    g->t.sender_high = 40;
    g->t.depth = 800;
    g->t.depth_jitter = 300;
}

static void sender_reads(struct gen *g, unsigned sender, bool quiet)
{
    reg_wait(g);
    reg_write(g, OCC_REG_SENDER_SEL, sender);
    for (unsigned addr = OCC_REG_SENDER_GRANTED; addr <= OCC_REG_SENDER_LAST; addr++) {
        if (quiet) {
            reg_read_quiet(g, addr);
        } else {
            reg_wait(g);
            reg_read(g, addr);
        }
    }
}

/* Full-rate traffic from senders 300 to 330, whose totals live in the upper
   memory of each pair, with reads of their totals during it and after it. */
static void upper_senders(struct gen *g)
{
    int read = 0;

    regs_traffic(g);
    g->t.sender_low = 300;
    g->t.sender_high = 330;
    for (unsigned i = 0; i < 6; i++) {
        run(g, 100);
        sender_reads(g, 300 + 5 * i, false);
    }
    close_all(g);
    gen_expect(g, drain(g, 3000), "quiet after the upper senders");
    for (unsigned s = 300; s <= 330 && read < 6; s++) {
        if (g->m.sender_granted[s] == 0)
            continue;
        reg_wait(g);
        reg_write(g, OCC_REG_SENDER_SEL, s);
        reg_read_quiet(g, OCC_REG_SENDER_GRANTED);
        reg_read_quiet(g, OCC_REG_SENDER_RECEIVED);
        read++;
    }
    gen_expect(g, read == 6, "six upper senders granted");
}

static void write_and_read(struct gen *g, unsigned addr, uint32_t data, bool read_back)
{
    reg_wait(g);
    reg_write(g, addr, data);
    if (read_back)
        reg_read_quiet(g, addr);
}

/* WINDOW raised between the open of a message and its first header, to
   just above its length, whose bit 5 is clear. The message keeps the
   granted bytes of its open, so its first header brings one grant, which
   ends at the length. */
static void window_over_length(struct gen *g)
{
    const unsigned slot = 0x1C6;
    const uint32_t length = 0x10040;

    close_all(g);
    gen_expect(g, drain(g, 2000), "quiet before the window change");
    open_message(g, slot, 77, length, false);
    wait_words(g);
    run(g, 10);
    reg_wait(g);
    reg_write(g, OCC_REG_WINDOW, length + 0x10);
    run_to(g, g->quiet_until);
    send_header(g, slot, 0, 1000);
    send_header(g, slot, 1000, 30000);
    wait_words(g);
    run(g, 40);
    gen_expect(g, grants_to(g, slot, 0, g->edge) == 1 && g->grant_offset[first_grant(g, slot, 0, g->edge)] == length,
               "one grant, up to the length");
    close_all(g);
    gen_expect(g, drain(g, 1000), "quiet after the window change");
    reg_wait(g);
    reg_write(g, OCC_REG_WINDOW, g->window);
    run_to(g, g->quiet_until);
    reg_read_quiet(g, OCC_REG_GRANT_COUNT);
}

static void case_regs(const char *dir)
{
    struct gen *g = &G;
    const int map_size = (int)(sizeof register_map / sizeof register_map[0]);
    const int quiet_size = (int)(sizeof quiet_map / sizeof quiet_map[0]);
    long grants;

    gen_begin(g, dir, "regs", 0, 4096, OCC_TIMEOUT_RESET, 0x4E65);
    regs_traffic(g);
    run(g, 400);

    /* every address under traffic, and writes that change nothing */
    for (int i = 0; i < map_size; i++) {
        reg_wait(g);
        reg_read(g, register_map[i]);
    }
    sender_reads(g, 17, false);
    sender_reads(g, 3, false);
    write_and_read(g, OCC_REG_SENDER_SEL, 0x3FF05, false);
    reg_wait(g);
    reg_read(g, OCC_REG_SENDER_SEL);
    write_and_read(g, OCC_REG_ID, 0x12345678, false);
    reg_wait(g);
    reg_read(g, OCC_REG_ID);
    write_and_read(g, OCC_REG_DEGREE, 0x1, false);
    write_and_read(g, OCC_REG_STATUS, 0xFFFF, false);
    for (unsigned addr = OCC_REG_HDR_COUNT; addr <= OCC_REG_REVOKE_COUNT; addr++)
        write_and_read(g, addr, 0, false);
    for (unsigned addr = OCC_REG_SENDER_GRANTED; addr <= OCC_REG_SENDER_LAST; addr++)
        write_and_read(g, addr, 0xFFFFFFFF, false);
    write_and_read(g, 0x007, 0xFFFFFFFF, false);
    reg_wait(g);
    reg_read(g, 0x007);

    /* the registers and some sender totals at a quiet point */
    gen_expect(g, drain(g, 3000), "regs drains");
    quiet_reads(g, quiet_map, quiet_size);
    sender_reads(g, 17, true);
    sender_reads(g, 0, true);
    reg_wait(g);
    reg_write(g, OCC_REG_SENDER_SEL, 511);
    reg_read_quiet(g, OCC_REG_SENDER_RECEIVED);

    /* configuration writes read back through their masks, then restored */
    close_all(g);
    gen_expect(g, drain(g, 1000), "closed before the configuration writes");
    write_and_read(g, OCC_REG_CTRL, 0xFFFFFFFE, true);
    write_and_read(g, OCC_REG_CTRL, 1, false);
    write_and_read(g, OCC_REG_WINDOW, 0xFFFFFFFF, true);
    write_and_read(g, OCC_REG_WINDOW, 4096, false);
    write_and_read(g, OCC_REG_TIMEOUT, 0xFFFFFFFF, true);
    write_and_read(g, OCC_REG_TIMEOUT, OCC_TIMEOUT_RESET, false);
    write_and_read(g, OCC_REG_FILTER, 0xFFFFFFFF, true);
    write_and_read(g, OCC_REG_FILTER, 2, false);
    for (unsigned n = 1; n <= 7; n++)
        write_and_read(g, OCC_REG_THRESH1 + n - 1, 0xFFFFF000 | (300 * n), n % 3 == 1);

    /* grants disabled */
    write_and_read(g, OCC_REG_CTRL, 0, false);
    run_to(g, g->quiet_until);
    grants = g->grants;
    regs_traffic(g);
    run(g, 600);
    gen_expect(g, g->grants == grants, "no grants while CTRL[0] is 0");
    close_all(g);
    gen_expect(g, drain(g, 1000), "closed before grants are enabled");
    write_and_read(g, OCC_REG_CTRL, 1, false);
    run_to(g, g->quiet_until);

    /* traffic with the new thresholds */
    regs_traffic(g);
    for (int i = 0; i < 4; i++) {
        run(g, 150);
        reg_wait(g);
        reg_read(g, i % 2 ? OCC_REG_DEGREE : OCC_REG_STATUS);
    }
    gen_expect(g, drain(g, 3000), "regs drains at the end");
    reg_read_quiet(g, OCC_REG_DEGREE);
    sender_reads(g, 3, true);
    stamp_step(g);
    held_sender_reads(g, OCC_REG_SENDER_RECEIVED);
    held_sender_reads(g, OCC_REG_SENDER_LAST);
    window_over_length(g);
    upper_senders(g);
    finish(g);
}

/* the protocol models' findings, in bank 0 with 16 credits */

static void set_timeout(struct gen *g, uint32_t timeout)
{
    reg_wait(g);
    reg_write(g, OCC_REG_TIMEOUT, timeout);
    run_to(g, g->quiet_until);
}

static void end_finding(struct gen *g, const char *what)
{
    close_all(g);
    gen_expect(g, drain(g, 2000), what);
    run(g, 20);
}

static bool listed(const struct gen *g, unsigned slot)
{
    for (int i = 0; i < g->m.bank[0].count; i++)
        if (g->m.bank[0].list[i].slot == slot)
            return true;
    return false;
}

/* runs one edge at a time until the model picks slot, returns the pick edge */
static long run_to_pick(struct gen *g, unsigned slot, long limit)
{
    for (long i = 0; i < limit; i++) {
        run(g, 1);
        if (occ_last_pick(&g->m)->valid && occ_last_pick(&g->m)->slot == slot)
            return g->edge - 1;
    }
    gen_fail(g, "no pick for slot 0x%03x within %ld cycles", slot, limit);
}

/* A first header that applies while its sender is revoked in the bank must
   still leave the message pending, so that the lift brings it back. */
static void finding_revoked_header(struct gen *g)
{
    const uint32_t w = g->window;
    bool revoked_apply = false;
    long base;
    long pick;
    long lift = -1;

    set_timeout(g, 3);
    base = g->edge - 1;
    open_message(g, 0x000, 0, 3 * w, false);
    run_to(g, base + 2);
    open_message(g, 0x001, 0, 2 * w, false);
    send_header_as(g, 0x001, 0, 0, w);
    pick = run_to_pick(g, 0x001, 40);
    run_to(g, pick + 1);
    send_header_as(g, 0x001, 0, w, w);
    run_to(g, pick + 3);
    send_header_as(g, 0x000, 0, 0, w);

    for (int i = 0; i < 40; i++) {
        bool before = g->m.bank[0].received[0] == 0;
        bool revoked = g->m.bank[0].revoked[0];
        bool sched_revoked = g->m.sched.revoked[0];
        run(g, 1);
        if (before && g->m.bank[0].received[0] == w && revoked)
            revoked_apply = true;
        if (sched_revoked && !g->m.sched.revoked[0] && lift < 0)
            lift = g->edge - 1;
    }
    gen_expect(g, revoked_apply, "slot 0's first header applies while sender 0 is revoked in bank 0");
    gen_expect(g, lift >= 0, "sender 0 is lifted");
    gen_expect(g, first_grant(g, 0x000, lift, g->edge) >= 0 &&
               g->grant_offset[first_grant(g, 0x000, lift, g->edge)] == 2 * w,
               "slot 0 is granted 2W after the lift");
    end_finding(g, "drains after the revoked first header");

    /* slot 0's message was revoked again at TIMEOUT 3, so a message that
       needs no grant lifts sender 0 for the next phases */
    open_message(g, 0x002, 0, w, false);
    send_header_as(g, 0x002, 0, 0, w);
    wait_words(g);
    end_finding(g, "drains after the lift of sender 0");
    gen_expect(g, !g->m.sched.revoked[0] && !g->m.bank[0].revoked[0], "sender 0 is lifted again");
}

/* A refill read already in flight when its message is inserted must be
   dropped, or the message takes a second entry. */
static void finding_refill_in_flight(struct gen *g)
{
    const uint32_t w = g->window;
    bool in_flight = false;
    long from;

    set_timeout(g, 0);
    for (unsigned i = 0; i < OCC_SORT_DEPTH; i++) {
        open_message(g, 0x040 + i, 300 + i, 2 * w, false);
        send_header_as(g, 0x040 + i, 300 + i, 0, w);
    }
    wait_words(g);
    run(g, 10);
    gen_expect(g, g->m.bank[0].count == OCC_SORT_DEPTH, "bank 0's list is full");

    from = g->edge;
    open_message(g, 0x000, 0, 3 * w, false);
    send_header_as(g, 0x000, 0, 0, w);
    wait_words(g);
    run(g, 4);
    gen_expect(g, g->m.bank[0].pending[0] && !listed(g, 0x000), "slot 0 waits for the refill");

    send_header_as(g, 0x040, 300, w, w);
    send_header_as(g, 0x041, 301, w, w);
    for (int i = 0; i < 30; i++) {
        run(g, 1);
        for (long d = 0; d < 2; d++) {
            const struct occ_refill_read *rf = &g->m.bank[0].refill[(g->m.edge + d) % OCC_RING];
            in_flight |= rf->valid && rf->slot == 0 && listed(g, 0x000);
        }
    }
    gen_expect(g, in_flight, "a refill read of slot 0 is in flight after its insert");

    for (unsigned i = 2; i < OCC_SORT_DEPTH; i++)
        send_header_as(g, 0x040 + i, 300 + i, w, w);
    wait_words(g);
    run(g, 40);
    send_header_as(g, 0x000, 0, w, w);
    wait_words(g);
    run(g, 40);
    gen_expect(g, grants_to(g, 0x000, from, g->edge) == 2, "slot 0 has two grants");
    for (long e = from; e < g->edge; e++)
        if (g->grant_slot[e] == 0)
            gen_expect(g, g->grant_offset[e] == (first_grant(g, 0x000, from, g->edge) == e ? 2 : 3) * w,
                       "slot 0 is granted 2W, then 3W");
    end_finding(g, "drains after the refill in flight");
}

/* A close at the pick edge must not lose the grant update of the entry. */
static void finding_close_in_flight(struct gen *g)
{
    const uint32_t w = g->window;
    long base = g->edge - 1;
    long x;

    open_message(g, 0x000, 0, 2 * w, false);
    run_to(g, base + 2);
    send_header_as(g, 0x000, 0, 0, w);
    for (int i = 0; i < 40 && !pick_ahead(g, 0x000); i++)
        run(g, 1);
    gen_expect(g, pick_ahead(g, 0x000), "slot 0 is about to be picked");
    x = g->edge;
    close_message(g, 0x000);
    run(g, 60);
    gen_expect(g, grants_to(g, 0x000, x, g->edge) == 1 && g->grant_offset[x + 2] == 2 * w,
               "exactly one grant for slot 0, sent after the close");
    end_finding(g, "drains after the close in flight");
}

/* Three messages in one slot, six cycles apart. The grant picked for the
   first one after the reopen must not reach the third. */
static void finding_generation(struct gen *g)
{
    const uint32_t w = g->window;
    long base = g->edge - 1;
    long late_pick = -1;
    long early_pick = -1;
    long header = -1;
    long grant;
    bool first_gen;

    open_message(g, 0x000, 0, 3 * w, false);
    send_header_as(g, 0x000, 0, 0, w);
    first_gen = !g->record[0].gen;
    while (g->edge < base + 60) {
        const struct occ_pick *p;

        if (g->edge == base + 6)
            send_header_as(g, 0x000, 0, w, w);
        if (g->edge == base + 7)
            open_message(g, 0x000, 0, 3 * w, false);
        if (g->edge == base + 13)
            open_message(g, 0x000, 1, 3 * w, false);
        if (g->edge == base + 15)
            send_header_as(g, 0x000, 1, 0, w);
        run(g, 1);

        p = occ_last_pick(&g->m);
        if (header < 0 && g->header_edge[g->edge - 1] == 0 && g->edge - 1 >= base + 15)
            header = g->edge - 1;
        if (p->valid && p->slot == 0 && p->gen == first_gen && p->sender == 0 &&
            g->edge - 1 > base + 7)
            late_pick = g->edge - 1;
        if (p->valid && p->slot == 0 && p->sender == 1 && header < 0)
            early_pick = g->edge - 1;
    }
    grant = first_grant(g, 0x000, base + 16, g->edge);
    gen_expect(g, late_pick > base + 7 && late_pick < base + 14,
               "the first message is picked between the second and third opens");
    gen_expect(g, early_pick < 0, "no grant to the third message before its first header");
    gen_expect(g, grant >= 0 && g->grant_offset[grant] == 2 * w,
               "the third message is granted 2W, counting its bytes from 0");
    end_finding(g, "drains after the three opens");
}

/* collide: requests that meet in one cycle */

static void feed_until_pick(struct gen *g, unsigned slot, int at_least)
{
    for (int i = 0; i < 80; i++) {
        if (i >= at_least && pick_ahead(g, slot))
            return;
        send_next(g, slot, 500);
        run(g, 1);
    }
    gen_fail(g, "no pick for slot 0x%03x", slot);
}

static void case_collide(const char *dir)
{
    struct gen *g = &G;
    const unsigned m = 0x021, m2 = 0x122, m3 = 0x031, fresh = 0x323, r1 = 0x125, r2 = 0x326;
    uint32_t drops;
    uint32_t revokes;
    long x;
    long q;
    long both = 0;
    int t;

    gen_begin(g, dir, "collide", 0, 4096, 250, 0xC011);
    g->t.react_min = 3;
    g->t.react_max = 6;
    g->t.credit_min = 0;
    g->t.credit_max = 4;

    /* a header, a grant and a close to one message in one cycle */
    open_message(g, m, 90, 1000000, false);
    wait_words(g);
    feed_until_pick(g, m, 8);
    drops = g->m.drop_count;
    x = g->edge;
    close_message(g, m);
    send_next(g, m, 500);
    run(g, 14);
    gen_expect(g, g->grant_slot[x + 2] == m, "the grant picked with the close is sent");
    gen_expect(g, g->m.drop_count == drops + 1, "the header behind the close is dropped");

    /* a header, a grant and an open to one message in one cycle */
    open_message(g, m2, 91, 1000000, false);
    wait_words(g);
    feed_until_pick(g, m2, 8);
    x = g->edge;
    open_message(g, m2, 92, 600000, false);
    send_header_as(g, m2, 92, 0, 700);
    run(g, 14);
    gen_expect(g, g->grant_slot[x + 2] == m2, "the grant picked with the reopen is sent");
    expect_grant(g, x, m2, "header with the reopen");
    gen_expect(g, g->grant_offset[x + 8] == 700 + 4096, "header with the reopen starts the new message");
    close_message(g, m2);
    wait_words(g);

    /* an open of a never-opened slot and its first header in one cycle */
    open_message(g, fresh, 93, 500000, false);
    send_header_as(g, fresh, 93, 0, 900);
    x = g->edge;
    run(g, 14);
    expect_grant(g, x, fresh, "header with the first open");
    close_message(g, fresh);
    wait_words(g);
    run(g, 20);

    /* a revocation while grants to the same sender are in the pipeline */
    open_message(g, r1, 95, 1000000, false);
    open_message(g, r2, 95, 1000000, false);
    wait_words(g);
    send_header(g, r1, 0, 1000);
    wait_words(g);
    run(g, 20);
    gen_expect(g, outstanding(g, r1), "r1 outstanding");
    for (t = 0; t < OCC_TABLE; t++)
        if (g->m.sched.table[t].valid && g->m.sched.table[t].slot == r1)
            break;
    q = g->edge + (long)(g->m.timeout - g->m.sched.table[t].timer);
    run_to(g, q - 8);
    for (int i = 0; i < 4; i++)
        send_next(g, r2, 500);
    revokes = g->m.revoke_count;
    run_to(g, q);
    gen_expect(g, g->m.revoke_count == revokes, "no revocation before q");
    run(g, 1);
    gen_expect(g, g->m.revoke_count == revokes + 1, "revocation at q");
    run(g, 12);
    gen_expect(g, g->grant_slot[q + 1] == r2 && g->grant_slot[q + 2] == r2,
               "grants picked up to the revocation are sent");
    gen_expect(g, grants_to(g, r2, q + 3, g->edge) == 0, "no grant picked after the revocation");
    send_next(g, r2, 500);
    wait_words(g);
    run(g, 20);
    gen_expect(g, !g->m.sched.revoked[95], "a later header lifts sender 95");

    /* a header, then a reopen of its slot in the next cycle */
    open_message(g, m3, 96, 200000, false);
    wait_words(g);
    send_header(g, m3, 0, 5000);
    wait_words(g);
    run(g, 20);
    send_header(g, m3, 5000, 500);
    run(g, 1);
    open_message(g, m3, 97, 300000, false);
    wait_words(g);
    run(g, 20);
    send_header(g, m3, 0, 600);
    x = g->edge;
    wait_words(g);
    run(g, 12);
    expect_grant(g, x, m3, "first header after the reopen");
    gen_expect(g, g->grant_offset[x + 8] == 600 + 4096, "the new message starts from its own bytes");
    close_message(g, m3);
    wait_words(g);
    run(g, 20);

    /* credit returns in grant cycles */
    g->msg[r2].auto_send = true;
    g->t.headers = true;
    g->t.rate = 90;
    x = g->edge;
    run(g, 600);
    for (long e = x; e < g->edge; e++)
        both += g->pin_credit[e] && g->grant_slot[e] >= 0;
    gen_expect(g, both > 0, "a credit return in a grant cycle");
    close_all(g);
    gen_expect(g, drain(g, 2000), "traffic drains before the model findings");
    quiet_reads(g, counters, 5);

    finding_revoked_header(g);
    finding_refill_in_flight(g);
    finding_close_in_flight(g);
    finding_generation(g);
    set_timeout(g, g->timeout);
    finish(g);
}

/* the edge at which the model picks slot next, if no more words come */
static long next_pick(const struct gen *g, unsigned slot, long limit)
{
    static struct occ_model copy;
    struct occ_pins_in in;

    memset(&in, 0, sizeof in);
    in.rst_n = true;
    in.reg_rst_n = true;
    copy = g->m;
    for (long e = g->edge; e < g->edge + limit; e++) {
        occ_step(&copy, &in, NULL);
        if (occ_last_pick(&copy)->valid && occ_last_pick(&copy)->slot == slot)
            return e;
    }
    gen_fail(g, "no pick for slot 0x%03x within %ld cycles", slot, limit);
}

static uint32_t read_sender_granted(struct gen *g, unsigned sender)
{
    reg_wait(g);
    reg_write(g, OCC_REG_SENDER_SEL, sender);
    reg_read_quiet(g, OCC_REG_SENDER_GRANTED);
    return g->acc[g->accesses - 1].rdata;
}

/* grant_close: a header beside the grant update that a close or reopen
   keeps out of the memory */

struct grant_close_step {
    unsigned sender;
    bool reopen;
    bool raise;         /* the header raises the received bytes */
    int header_lead;    /* edges before the pick */
    int host_lead;
    bool read_total;
};

static void grant_close_step(struct gen *g, const struct grant_close_step *c)
{
    const unsigned slot = 0x123;
    const uint32_t first = 5000, second = 5300;
    long base = g->edge - 1;
    long pick;
    long end;

    open_message(g, slot, c->sender, 100000, false);
    run_to(g, base + 2);
    send_header(g, slot, 0, 1000);
    run(g, 1);
    pick = next_pick(g, slot, 20);
    gen_expect(g, pick == base + 8, "first pick six edges after the header");

    for (long e = pick - 2; e <= pick; e++) {
        run_to(g, e);
        if (e == pick - c->header_lead)
            send_header(g, slot, c->raise ? 1000 : 100, c->raise ? 300 : 500);
        if (e == pick - c->host_lead) {
            if (c->reopen)
                open_message(g, slot, c->sender + 0x100, 60000, false);
            else
                close_message(g, slot);
        }
    }
    run_to(g, pick + 3);
    gen_expect(g, g->header_edge[pick - c->header_lead] == (long)slot, "header taken at its edge");
    gen_expect(g, g->m.bank[slot >> 8].fresh_granted[slot & 0xFF],
               "the grant update of the first pick kept out of the memory");
    run(g, 30);
    end = g->edge;
    gen_expect(g, g->grant_slot[pick + 2] == (long)slot && g->grant_offset[pick + 2] == first,
               "the first pick grants up to 5000");
    if (c->raise)
        gen_expect(g, grants_to(g, slot, base, end) == 2 &&
                   g->grant_offset[first_grant(g, slot, pick + 3, end)] == second,
                   "one more grant, up to 5300");
    else
        gen_expect(g, grants_to(g, slot, base, end) == 1, "no second grant after a resend");
    close_all(g);
    gen_expect(g, drain(g, 400), "quiet after the grant and the close");
    if (c->read_total)
        gen_expect(g, read_sender_granted(g, c->sender) == (c->raise ? second : first) - 4000,
                   "the sender's granted bytes count from 4000");
}

static void case_grant_close(const char *dir)
{
    struct gen *g = &G;
    static const struct grant_close_step steps[] = {
        {9, false, true, 2, 0, true},
        {9, false, false, 2, 1, false},
        {20, false, false, 2, 0, true},
        {21, false, false, 1, 0, true},
        {22, false, true, 2, 1, true},
        {23, false, true, 1, 0, true},
        {30, true, false, 2, 1, true},
        {31, true, false, 2, 0, true},
        {32, true, false, 1, 0, true},
        {33, true, true, 2, 1, true},
        {34, true, true, 2, 0, true},
        {35, true, true, 1, 0, true},
    };

    gen_begin(g, dir, "grant_close", 0, 4000, OCC_TIMEOUT_RESET, 0x6C05);
    for (size_t i = 0; i < sizeof steps / sizeof steps[0]; i++)
        grant_close_step(g, &steps[i]);
    finish(g);
}

/* revoke_leave: a revocation ends when its silent message leaves */

static void silent_pair(struct gen *g, unsigned first, unsigned second, uint32_t first_length)
{
    long base = g->edge - 1;

    open_message(g, first, 5, first_length, false);
    open_message(g, second, 5, 20000, false);
    run_to(g, base + 3);
    send_header(g, first, 0, 500);
    send_header(g, second, 0, 1000);
    run_to(g, base + 5);
    gen_expect(g, g->header_edge[base + 3] == (long)first && g->header_edge[base + 4] == (long)second,
               "headers at edges 3 and 4");
}

/* Five silent senders at degree 1, which the earlier four-record scheduler
   could not hold at once. Every one stays revoked until its own silent
   message leaves. Sender 40 also holds a longer message with headroom,
   which is granted only after the close of its silent message lifts it. */
static void five_revoked(struct gen *g)
{
    const unsigned waiting = 0x070;
    const unsigned count = 5;
    unsigned slot[5];
    uint32_t revokes = g->m.revoke_count;
    long q;
    long x;

    for (unsigned i = 0; i < count; i++) {
        slot[i] = (i % 4) << 8 | (0x60 + i);
        open_message(g, slot[i], 40 + i, 4000 + 1000 * i, false);
    }
    open_message(g, waiting, 40, 30000, false);
    wait_words(g);
    for (unsigned i = 0; i < count; i++)
        send_header(g, slot[i], 0, 500);
    send_header(g, waiting, 0, 1000);
    wait_words(g);

    for (long i = 0; i < 1000 && g->m.revoke_count != revokes + count; i++)
        run(g, 1);
    q = g->edge;
    for (unsigned i = 0; i < count; i++) {
        const struct occ_revocation *rec = &g->m.sched.record[40 + i];
        gen_expect(g, g->m.sched.revoked[40 + i] && rec->held && rec->slot == slot[i] && !rec->released,
                   "five senders revoked, each record holding its silent message");
    }

    run(g, 200);
    for (unsigned i = 0; i < count; i++)
        gen_expect(g, g->m.sched.revoked[40 + i], "no sender lifted while its message is silent");
    gen_expect(g, grants_to(g, waiting, 0, g->edge) == 0, "the longer message of sender 40 waits");

    /* At degree 1 a lifted silent message without headroom would hold the
       grants back (review row T16), so sender 40 is lifted by a close. */
    close_message(g, slot[0]);
    wait_words(g);
    run(g, 40);
    gen_expect(g, !g->m.sched.revoked[40], "the close lifts sender 40");
    for (unsigned i = 1; i < count; i++)
        gen_expect(g, g->m.sched.revoked[40 + i], "the other senders stay revoked");
    x = first_grant(g, waiting, q, g->edge);
    gen_expect(g, x > q && g->grant_offset[x] == 2000, "the longer message of sender 40 granted after the lift");
    run(g, 160);
    close_all(g);
    gen_expect(g, drain(g, 600), "quiet after the five revocations");
    for (unsigned i = 0; i < count; i++)
        gen_expect(g, !g->m.sched.revoked[40 + i], "every silent sender lifted after the closes");
}

static void case_revoke_leave(const char *dir)
{
    struct gen *g = &G;
    const unsigned a = 0x040, b = 0x140;
    long base;
    long q;
    long x;

    gen_begin(g, dir, "revoke_leave", 0, 1000, 50, 0x1EA7);
    for (unsigned n = 0; n < 7; n++) {
        reg_wait(g);
        reg_write(g, OCC_REG_THRESH1 + n, 0);
    }
    run_to(g, g->quiet_until);

    /* the close of A */
    base = g->edge - 1;
    silent_pair(g, a, b, 8000);
    q = run_to_revoke(g, 200);
    gen_expect(g, g->m.sched.revoked[5] && q > base + 50 && q < base + 70, "sender 5 revoked at about edge 60");
    gen_expect(g, g->grant_offset[first_grant(g, a, base, q)] == 1500 && grants_to(g, b, base, q + 20) == 0,
               "A granted to 1500, B waits");
    run_to(g, base + 100);
    close_message(g, a);
    run(g, 40);
    x = first_grant(g, b, base + 100, g->edge);
    gen_expect(g, x > base + 105 && g->grant_offset[x] == 2000, "B granted once the close reaches the scheduler");
    close_all(g);
    gen_expect(g, drain(g, 400), "quiet after the close of A");

    /* A completed by a header with another sender field */
    base = g->edge - 1;
    silent_pair(g, a, b, 1500);
    q = run_to_revoke(g, 200);
    gen_expect(g, g->m.sched.revoked[5] && g->grant_offset[first_grant(g, a, base, q)] == 1500,
               "A granted to its end, then sender 5 revoked");
    run_to(g, base + 100);
    send_header_as(g, a, 6, 500, 1000);
    run(g, 40);
    x = first_grant(g, b, base + 100, g->edge);
    gen_expect(g, !g->m.sched.revoked[5] && x > base + 105 && g->grant_offset[x] == 2000,
               "sender 5 lifted after A completes, B granted");
    close_all(g);
    gen_expect(g, drain(g, 400), "quiet after A completes");

    five_revoked(g);
    finish(g);
}

/* window_open: the granted bytes of an open keep the WINDOW of the open */

static void case_window_open(const char *dir)
{
    struct gen *g = &G;
    const unsigned raised = 0x0A0, lowered = 0x1A0;
    long x;

    gen_begin(g, dir, "window_open", 0, 1000, OCC_TIMEOUT_RESET, 0xD0A0);

    /* WINDOW raised after the open */
    open_message(g, raised, 3, 1500, false);
    wait_words(g);
    run(g, 10);
    reg_wait(g);
    reg_write(g, OCC_REG_WINDOW, 2000);
    run_to(g, g->quiet_until);
    x = g->edge;
    send_header(g, raised, 0, 500);
    send_header(g, raised, 500, 500);
    wait_words(g);
    run(g, 20);
    gen_expect(g, grants_to(g, raised, x, g->edge) == 1 &&
               g->grant_offset[first_grant(g, raised, x, g->edge)] == 1500, "one grant, up to 1500");
    close_all(g);
    gen_expect(g, drain(g, 400), "quiet after the raised window");

    /* WINDOW lowered after the open */
    open_message(g, lowered, 3, 3000, false);
    wait_words(g);
    run(g, 10);
    reg_wait(g);
    reg_write(g, OCC_REG_WINDOW, 500);
    run_to(g, g->quiet_until);
    x = g->edge;
    send_header(g, lowered, 0, 100);
    wait_words(g);
    run(g, 20);
    gen_expect(g, grants_to(g, lowered, x, g->edge) == 0, "no grant below the 2000 of the open");
    send_header(g, lowered, 100, 1700);
    wait_words(g);
    run(g, 20);
    gen_expect(g, grants_to(g, lowered, x, g->edge) == 1 &&
               g->grant_offset[first_grant(g, lowered, x, g->edge)] == 2300, "a grant up to 2300 once 1800 arrived");
    close_all(g);
    gen_expect(g, drain(g, 400), "quiet after the lowered window");
    gen_expect(g, read_sender_granted(g, 3) == 800, "sender 3 granted 500 and 300 bytes");
    finish(g);
}

/* record_lift: a lift through a record two edges after the revocation */

static void case_record_lift(const char *dir)
{
    struct gen *g = &G;
    const unsigned slot = 0x040;
    long base;
    long q;
    long x;

    gen_begin(g, dir, "record_lift", 0, 1000, 30, 0x4EC1);
    base = g->edge - 1;
    open_message(g, slot, 5, 20000, false);
    run_to(g, base + 3);
    send_header(g, slot, 0, 1000);
    run_to(g, base + 36);
    send_header_as(g, slot, 6, 1000, 500);
    q = run_to_revoke(g, 20);
    gen_expect(g, g->header_edge[base + 3] == (long)slot && g->header_edge[base + 36] == (long)slot,
               "headers at edges 3 and 36");
    gen_expect(g, q == base + 40 && g->grant_offset[first_grant(g, slot, base, q)] == 2000 &&
               g->grant_slot[base + 11] == (long)slot, "picked at edge 9 up to 2000, revoked at edge 40");
    run_to(g, base + 42);
    gen_expect(g, g->m.sched.revoked[5], "sender 5 still revoked after edge 41");
    run(g, 1);
    gen_expect(g, !g->m.sched.revoked[5], "the record lifts sender 5 at edge 42");

    /* candidate at the load of edge 42, picked at 43 */
    run(g, 20);
    x = first_grant(g, slot, base + 12, g->edge);
    gen_expect(g, x == base + 45 && g->grant_offset[x] == 2500, "the second grant, up to 2500, sampled at edge 45");
    finish(g);
}

/* silent_five: five silent senders at degree 1, one more than the earlier
   scheduler had records for. It lifted sender 20 early to revoke sender 23,
   and sender 20's message, which has no headroom, then held back the grants
   of 0x2F0. Every sender now keeps its own record, so all five stay revoked
   and 0x2F0 is granted to its end. silent_four is the same case with four
   senders. */

static void silent_senders(const char *dir, const char *name, unsigned count, uint64_t seed)
{
    struct gen *g = &G;
    static const unsigned silent[5] = {0x030, 0x131, 0x232, 0x333, 0x034};
    const unsigned waiting = 0x2F0;
    const uint32_t length = 60000;
    long base;
    long x;

    gen_begin(g, dir, name, 0, 1000, 50, seed);
    for (unsigned n = 0; n < 7; n++) {
        reg_wait(g);
        reg_write(g, OCC_REG_THRESH1 + n, 0);
    }
    run_to(g, g->quiet_until);

    base = g->edge - 1;
    for (unsigned i = 0; i < count; i++)
        open_message(g, silent[i], 20 + i, 3000, false);
    open_message(g, waiting, 40, length, true);
    run_to(g, base + 12);
    for (unsigned i = 0; i < count; i++)
        send_header(g, silent[i], 0, 1000);
    send_header(g, waiting, 0, 1000);
    run_to(g, base + 13 + count);
    gen_expect(g, g->header_edge[base + 12 + count] == (long)waiting, "header to 0x2F0 after the silent ones");

    /* sender 40 sends whatever it is granted */
    g->t.headers = true;
    g->t.rate = 100;
    g->t.packet_min = 1000;
    g->t.packet_max = 1000;
    run(g, 2000);
    x = first_grant(g, waiting, base, g->edge);
    gen_expect(g, x > 0 && g->grant_offset[x] == 2000, "0x2F0 granted after the silent messages");
    for (long e = 0; e < 4000 && g->msg[waiting].allowed < length; e++)
        run(g, 1);
    gen_expect(g, g->msg[waiting].allowed == length, "0x2F0 granted to its end");
    for (unsigned i = 0; i < count; i++)
        gen_expect(g, g->m.sched.revoked[20 + i], "every silent sender stays revoked");
    finish(g);
}

static void case_silent_five(const char *dir)
{
    silent_senders(dir, "silent_five", 5, 0x5F05);
}

static void case_silent_four(const char *dir)
{
    silent_senders(dir, "silent_four", 4, 0x5F04);
}

/* revoke_many: seven senders revoked at once, each lifted by its own event */

static void case_revoke_many(const char *dir)
{
    struct gen *g = &G;
    struct many_watch w = {.first = 0x50, .count = 7};
    unsigned silent[7], waiting[7];
    long c;

    gen_begin(g, dir, "revoke_many", 0, 1000, 50, 0x3A7E);
    run_to(g, g->quiet_until);
    for (unsigned k = 0; k < w.count; k++) {
        silent[k] = (k % 4) << 8 | (0x70 + k);
        waiting[k] = ((k + 1) % 4) << 8 | (0x78 + k);
        w.lifted[k] = -1;
        open_message(g, silent[k], w.first + k, 20000 + 1000 * k, false);
        open_message(g, waiting[k], w.first + k, 60000 + 1000 * k, false);
    }
    wait_words(g);
    for (unsigned k = 0; k < w.count; k++)
        send_header(g, silent[k], 0, 1000);
    wait_words(g);

    /* every silent message granted, then all seven senders revoked */
    for (long i = 0; i < 400 && g->m.revoke_count != w.count; i++)
        run(g, 1);
    gen_expect(g, g->m.revoke_count == w.count, "seven revocations");
    for (unsigned k = 0; k < w.count; k++) {
        const struct occ_revocation *rec = &g->m.sched.record[w.first + k];
        gen_expect(g, g->m.sched.revoked[w.first + k] && rec->held && rec->slot == silent[k] && !rec->released,
                   "seven senders revoked at once, each record holding its silent message");
    }

    /* First bytes of each waiting message, from a sender that is not
       revoked, so that they wait without lifting anybody. */
    for (unsigned k = 0; k < w.count; k++)
        send_header_as(g, waiting[k], 0x1F0, 0, 500);
    many_words(g, &w);
    many_run(g, &w, 40);
    for (unsigned k = 0; k < w.count; k++)
        gen_expect(g, grants_to(g, waiting[k], 0, g->edge) == 0, "no grant to a revoked sender's waiting message");

    /* 0x50: close of its silent message */
    close_message(g, silent[0]);
    w.armed |= 1u << 0;
    c = many_words(g, &w);
    many_run(g, &w, 12);
    gen_expect(g, w.lifted[0] >= c + 6, "0x50 lifted by the close, at c + 6 at the earliest");
    many_granted(g, &w, 1u << 0, silent, waiting);

    /* 0x51: header from another sender to its silent message */
    send_header_as(g, silent[1], 0x1F1, 1000, 500);
    w.armed |= 1u << 1;
    c = many_words(g, &w);
    many_run(g, &w, 12);
    gen_expect(g, w.lifted[1] >= c + 6, "0x51 lifted by another sender's header to its silent message");
    many_granted(g, &w, 1u << 1, silent, waiting);

    /* 0x52: header of its own, to its waiting message */
    send_header(g, waiting[2], 500, 500);
    w.armed |= 1u << 2;
    c = many_words(g, &w);
    many_run(g, &w, 12);
    gen_expect(g, w.lifted[2] == c + 5, "0x52 lifted by its own header at h + 5");
    many_granted(g, &w, 1u << 2, silent, waiting);

    /* 0x53: reopen of its silent message by another sender */
    open_message(g, silent[3], 0x1F3, 5000, false);
    w.armed |= 1u << 3;
    c = many_words(g, &w);
    many_run(g, &w, 12);
    gen_expect(g, w.lifted[3] >= c + 6, "0x53 lifted by the reopen of its silent message");
    many_granted(g, &w, 1u << 3, silent, waiting);

    /* A close for 0x54 and another sender's header for 0x55 at the same
       edge release both records at once, and the lower sender goes first. */
    close_message(g, silent[4]);
    send_header_as(g, silent[5], 0x1F5, 1000, 500);
    w.armed |= 3u << 4;
    c = many_words(g, &w);
    many_run(g, &w, 12);
    gen_expect(g, g->header_edge[c] == (long)silent[5], "the close and the header taken together");
    gen_expect(g, w.lifted[4] >= c + 6 && w.lifted[5] == w.lifted[4] + 1,
               "0x54 lifted first, 0x55 at the next edge");
    many_granted(g, &w, 3u << 4, silent, waiting);

    /* 0x56: header of its own, to its silent message */
    send_header(g, silent[6], 1000, 500);
    w.armed |= 1u << 6;
    c = many_words(g, &w);
    many_run(g, &w, 12);
    gen_expect(g, w.lifted[6] == c + 5, "0x56 lifted by its own header at h + 5");
    many_granted(g, &w, 1u << 6, silent, waiting);

    gen_expect(g, g->m.revoke_count == w.count, "no sender revoked again");
    finish(g);
}

/* runs */

struct case_entry {
    const char *name;
    void (*fn)(const char *dir);
};

static const struct case_entry cases[] = {
    {"workload", case_workload},
    {"latency", case_latency},
    {"reset_clk", case_reset_clk},
    {"reset_reg", case_reset_reg},
    {"reset_both", case_reset_both},
    {"revoke", case_revoke},
    {"degree", case_degree},
    {"credit", case_credit},
    {"slots", case_slots},
    {"grant_close", case_grant_close},
    {"revoke_leave", case_revoke_leave},
    {"window_open", case_window_open},
    {"record_lift", case_record_lift},
    {"silent_five", case_silent_five},
    {"silent_four", case_silent_four},
    {"revoke_many", case_revoke_many},
    {"refill", case_refill},
    {"regs", case_regs},
    {"collide", case_collide},
};

int main(int argc, char **argv)
{
    const int count = (int)(sizeof cases / sizeof cases[0]);

    if (argc < 2) {
        fprintf(stderr, "usage: gen_cases DIR [RUN...]\n");
        return 2;
    }
    for (int i = 0; i < count; i++) {
        bool wanted = argc == 2;
        for (int a = 2; a < argc; a++)
            wanted |= strcmp(argv[a], cases[i].name) == 0;
        if (wanted)
            cases[i].fn(argv[1]);
    }
    return 0;
}
