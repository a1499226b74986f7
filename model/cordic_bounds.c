#include <math.h>
#include <pthread.h>
#include <stdatomic.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define MAX_STAGES 24
#define BANDS 5
#define ROWS 65536
#define BLOCK 512
#define SCREEN 1e-6

static const int64_t band_lower[BANDS] = {16384, 4096, 1024, 64, 0};

static int table[MAX_STAGES];
static int table_length;
static int stages[MAX_STAGES];
static int stage_count;
static int last_stage;

struct worst {
    long double error;
    int i;
    int q;
    unsigned angle;
};

struct sweep {
    struct worst worst[MAX_STAGES][BANDS];
    double threshold[MAX_STAGES][BANDS];
};

static atomic_int next_row;

static int wrap20(int value)
{
    return ((value & 0xFFFFF) ^ 0x80000) - 0x80000;
}

/* CORDIC, as cordic_vectoring in the reference model, on the inputs (I, Q) to
 * (I, Q + BLOCK - 1). The block goes through each micro-rotation together and
 * has a fixed length, so that gcc vectorizes it at -O2. One input alone is
 * bound by the latency of its chain of rotations. */
static void cordic_block(int i, int first_q, unsigned angles[][BLOCK])
{
    int x[BLOCK], y[BLOCK], z[BLOCK];
    int stage = 0;

    for (int n = 0; n < BLOCK; n++) {
        int q = first_q + n;
        x[n] = i < 0 ? -i * 4 : i * 4;
        y[n] = i < 0 ? -q * 4 : q * 4;
        z[n] = i < 0 ? 0x8000 : 0;
    }

    for (int k = 0; k < last_stage; k++) {
        int angle = table[k];
        for (int n = 0; n < BLOCK; n++) {
            int sign = y[n] >> 31;
            int x_next = x[n] + (((y[n] >> k) ^ sign) - sign);
            int y_next = y[n] - (((x[n] >> k) ^ sign) - sign);
            z[n] += (angle ^ sign) - sign;
            x[n] = wrap20(x_next);
            y[n] = wrap20(y_next);
        }
        while (stage < stage_count && stages[stage] == k + 1) {
            for (int n = 0; n < BLOCK; n++)
                angles[stage][n] = z[n] & 0xFFFF;
            stage++;
        }
    }

    /* (0, 0) has no angle */
    if (i == 0 && first_q <= 0 && first_q + BLOCK > 0)
        for (int s = 0; s < stage_count; s++)
            angles[s][-first_q] = 0;
}

static int exact_input(int i, int q)
{
    return i == 0 || q == 0 || i == q || i == -q;
}

/* Angle in LSB, in (-32768, 32768]. The axes and diagonals get their angle as
 * an integer, because their error lies exactly on a rounding edge and atan2l
 * need not return pi/4 correctly rounded. */
static long double exact_angle(int i, int q)
{
    static const long double pi = 3.14159265358979323846264338327950288L;

    if (q == 0)
        return i < 0 ? 32768.0L : 0.0L;
    if (i == 0)
        return q < 0 ? -16384.0L : 16384.0L;
    if (i == q)
        return i < 0 ? -24576.0L : 8192.0L;
    if (i == -q)
        return i < 0 ? 24576.0L : -8192.0L;
    return atan2l((long double)q, (long double)i) * 32768.0L / pi;
}

static long double angle_error(unsigned angle, long double exact)
{
    long double error = (long double)angle - exact;
    if (error >= 32768.0L)
        error -= 65536.0L;
    return fabsl(error);
}

static int band_of(int i, int q)
{
    int64_t square = (int64_t)i * i + (int64_t)q * q;
    for (int band = 0; band < BANDS - 1; band++)
        if (square >= band_lower[band] * band_lower[band])
            return band;
    return BANDS - 1;
}

/* Larger error first, then the earlier input in sweep order */
static int worse(const struct worst *a, const struct worst *b)
{
    if (a->error != b->error)
        return a->error > b->error;
    if (a->i != b->i)
        return a->i < b->i;
    return a->q < b->q;
}

/* Each input is first judged on the double atan2, which is within 1e-10 LSB
 * of the exact angle but whose last bits differ between hosts, because glibc
 * picks an FMA variant where the processor has one. Only an input that comes
 * within SCREEN of its band's worst is worked out again in long double and can
 * take its place, so the figures do not depend on the host's libm. */
static void *sweep_rows(void *argument)
{
    struct sweep *result = argument;
    unsigned block_angles[MAX_STAGES][BLOCK];

    for (int s = 0; s < stage_count; s++)
        for (int band = 0; band < BANDS; band++) {
            result->worst[s][band] = (struct worst){-1.0L, 0, 0, 0};
            result->threshold[s][band] = -1.0;
        }

    for (;;) {
        int row = atomic_fetch_add(&next_row, 1);
        if (row >= ROWS)
            break;
        int i = row - 32768;
        for (int first_q = -32768; first_q < 32768; first_q += BLOCK) {
            cordic_block(i, first_q, block_angles);
            for (int n = 0; n < BLOCK; n++) {
                int q = first_q + n;
                int band = band_of(i, q);
                double estimate = atan2((double)q, (double)i) * (32768.0 / M_PI);
                for (int s = 0; s < stage_count; s++) {
                    double error = (double)block_angles[s][n] - estimate;
                    if (error >= 32768.0)
                        error -= 65536.0;
                    if (fabs(error) < result->threshold[s][band])
                        continue;

                    struct worst candidate = {angle_error(block_angles[s][n], exact_angle(i, q)), i, q,
                                              block_angles[s][n]};
                    if (worse(&candidate, &result->worst[s][band])) {
                        result->worst[s][band] = candidate;
                        result->threshold[s][band] = (double)candidate.error - SCREEN;
                    }
                }
            }
        }
    }
    return NULL;
}

/* ROUNDING */
static long double rounded_up(long double error)
{
    return ceill(error * 10.0L) / 10.0L;
}

/* Distance from the error to the nearer edge of its 0.1 LSB step */
static long double edge_margin(long double error)
{
    long double tenths = error * 10.0L;
    long double below = tenths - floorl(tenths);
    long double above = ceill(tenths) - tenths;
    return (below < above ? below : above) / 10.0L;
}

/* COMMAND LINE */
static void usage(void)
{
    fprintf(stderr,
            "usage: cordic_bounds [--threads N] [--table A0,A1,...] [--angles] STAGES...\n"
            "  sweeps every signed 16-bit (I, Q) for each stage count, or with --angles\n"
            "  prints the angles of the \"I Q\" lines read from standard input\n");
    exit(2);
}

static int parse_int(const char *text, long low, long high)
{
    char *end;
    long value = strtol(text, &end, 10);
    if (*text == '\0' || *end != '\0' || value < low || value > high) {
        fprintf(stderr, "cordic_bounds: bad number '%s'\n", text);
        exit(2);
    }
    return (int)value;
}

static void parse_table(char *text)
{
    table_length = 0;
    for (char *word = strtok(text, ","); word; word = strtok(NULL, ",")) {
        if (table_length == MAX_STAGES) {
            fprintf(stderr, "cordic_bounds: more than %d table angles\n", MAX_STAGES);
            exit(2);
        }
        table[table_length++] = parse_int(word, 0, 65535);
    }
}

/* Half up, in double, as cordic_table in the reference model */
static void compute_table(void)
{
    for (int k = 0; k < MAX_STAGES; k++)
        table[k] = (int)floor(atan(ldexp(1.0, -k)) * 65536 / (2 * M_PI) + 0.5);
    table_length = MAX_STAGES;
}

static int print_angles(void)
{
    char line[256];
    unsigned angles[MAX_STAGES][BLOCK];
    int count = 0;

    while (fgets(line, sizeof line, stdin)) {
        int i, q;
        char extra;
        if (sscanf(line, "%d %d %c", &i, &q, &extra) != 2 || i < -32768 || i > 32767 || q < -32768 ||
            q > 32767) {
            fprintf(stderr, "cordic_bounds: unparsed input line '%s'\n", strtok(line, "\n"));
            return 1;
        }
        cordic_block(i, q, angles);
        printf("%d %d", i, q);
        for (int s = 0; s < stage_count; s++)
            printf(" %u", angles[s][0]);
        printf("\n");
        count++;
    }
    fprintf(stderr, "cordic_bounds: %d inputs\n", count);
    return 0;
}

int main(int argc, char **argv)
{
    int threads = 1;
    int angles_only = 0;
    int table_given = 0;

    for (int arg = 1; arg < argc; arg++) {
        if (!strcmp(argv[arg], "--threads") && arg + 1 < argc) {
            threads = parse_int(argv[++arg], 1, 256);
        } else if (!strcmp(argv[arg], "--table") && arg + 1 < argc) {
            parse_table(argv[++arg]);
            table_given = 1;
        } else if (!strcmp(argv[arg], "--angles")) {
            angles_only = 1;
        } else if (argv[arg][0] == '-') {
            usage();
        } else {
            if (stage_count == MAX_STAGES)
                usage();
            stages[stage_count++] = parse_int(argv[arg], 1, MAX_STAGES);
        }
    }
    if (stage_count == 0)
        usage();

    for (int s = 1; s < stage_count; s++)
        if (stages[s] <= stages[s - 1]) {
            fprintf(stderr, "cordic_bounds: stage counts must rise\n");
            return 2;
        }
    last_stage = stages[stage_count - 1];

    if (!table_given)
        compute_table();
    if (table_length < last_stage) {
        fprintf(stderr, "cordic_bounds: %d table angles for %d stages\n", table_length, last_stage);
        return 2;
    }

    printf("table");
    for (int k = 0; k < last_stage; k++)
        printf(" %d", table[k]);
    printf("\n");
    fflush(stdout);

    if (angles_only)
        return print_angles();

    /* SWEEP */
    pthread_t *workers = calloc(threads, sizeof *workers);
    struct sweep *results = calloc(threads, sizeof *results);
    if (!workers || !results) {
        fprintf(stderr, "cordic_bounds: out of memory\n");
        return 1;
    }
    for (int t = 0; t < threads; t++)
        if (pthread_create(&workers[t], NULL, sweep_rows, &results[t])) {
            fprintf(stderr, "cordic_bounds: cannot start thread %d\n", t);
            return 1;
        }
    for (int t = 0; t < threads; t++)
        pthread_join(workers[t], NULL);

    /* REPORT */
    printf("stages band error rounded i q angle margin\n");
    for (int s = 0; s < stage_count; s++)
        for (int band = 0; band < BANDS; band++) {
            struct worst best = results[0].worst[s][band];
            for (int t = 1; t < threads; t++)
                if (worse(&results[t].worst[s][band], &best))
                    best = results[t].worst[s][band];
            printf("%d %lld %.12Lf %.1Lf %d %d %u ", stages[s], (long long)band_lower[band], best.error,
                   rounded_up(best.error), best.i, best.q, best.angle);
            if (exact_input(best.i, best.q))
                printf("exact\n");
            else
                printf("%.3Le\n", edge_margin(best.error));
        }
    free(workers);
    free(results);
    return 0;
}
