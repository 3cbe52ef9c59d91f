/* Gambrel-JF case files */

#include "case_file.h"

#include <ctype.h>
#include <stdlib.h>
#include <string.h>

#define LINE_LIMIT 256

/* Print fields of equal width as one hex number, field 0 in the low bits */
static void write_fields(FILE *file, const uint32_t *fields, int count, int width)
{
    int digits = count * width / 4;
    int d, b;

    for (d = digits - 1; d >= 0; d--) {
        unsigned nibble = 0;

        for (b = 3; b >= 0; b--) {
            int bit = 4 * d + b;

            nibble = nibble << 1 | ((fields[bit / width] >> (bit % width)) & 1u);
        }
        fputc("0123456789abcdef"[nibble], file);
    }
    fputc('\n', file);
}

/* Split one hex number back into fields, failing on a wrong length or digit */
static int parse_fields(const char *text, uint32_t *fields, int count, int width)
{
    int digits = count * width / 4;
    int d, b;

    if ((int)strlen(text) != digits)
        return -1;
    memset(fields, 0, sizeof(uint32_t) * (size_t)count);
    for (d = 0; d < digits; d++) {
        int character = tolower((unsigned char)text[digits - 1 - d]);
        unsigned nibble;

        if (!isxdigit(character))
            return -1;
        nibble = (unsigned)(isdigit(character) ? character - '0' : character - 'a' + 10);
        for (b = 0; b < 4; b++) {
            int bit = 4 * d + b;

            fields[bit / width] |= ((nibble >> b) & 1u) << (bit % width);
        }
    }
    return 0;
}

void case_write_rows(FILE *file, gambrel_map tower)
{
    uint32_t lanes[CASE_LANES];
    int row, l;

    for (row = 0; row < CASE_ROWS; row++) {
        for (l = 0; l < CASE_LANES; l++)
            lanes[l] = tower[row / 2][l + (row % 2) * CASE_LANES];
        write_fields(file, lanes, CASE_LANES, 10);
    }
}

static uint32_t pack_settings(const struct gambrel_settings *settings)
{
    return (settings->jet_threshold & 0x3ffu) << 12
         | (settings->mask_threshold & 0x3ffu) << 2
         | (settings->mask_enable ? 2u : 0u)
         | (settings->flow_enable ? 1u : 0u);
}

void case_write_settings(FILE *file, const struct gambrel_settings *settings)
{
    uint32_t value = pack_settings(settings);

    write_fields(file, &value, 1, 24);
}

void case_write_jets(FILE *file, const uint32_t jets[GAMBREL_JETS])
{
    int w;

    for (w = 0; w < CASE_WORDS; w++)
        write_fields(file, jets + 4 * w, 4, 26);
}

/* Read the data lines of a file, skipping comments and blank lines */
static char **read_lines(const char *path, int *count)
{
    FILE *file = fopen(path, "r");
    char buffer[LINE_LIMIT];
    char **lines = NULL;
    int capacity = 0;

    *count = 0;
    if (file == NULL) {
        fprintf(stderr, "error: cannot open %s\n", path);
        return NULL;
    }
    while (fgets(buffer, sizeof buffer, file) != NULL) {
        size_t length = strlen(buffer);

        if (length == sizeof buffer - 1 && buffer[length - 1] != '\n') {
            fprintf(stderr, "error: %s: line %d is too long\n", path, *count + 1);
            fclose(file);
            free(lines);
            return NULL;
        }
        while (length > 0 && isspace((unsigned char)buffer[length - 1]))
            buffer[--length] = '\0';
        if (length == 0 || strncmp(buffer, "//", 2) == 0)
            continue;
        if (*count == capacity) {
            capacity = capacity ? 2 * capacity : 256;
            lines = realloc(lines, sizeof(char *) * (size_t)capacity);
        }
        lines[*count] = malloc(length + 1);
        memcpy(lines[(*count)++], buffer, length + 1);
    }
    fclose(file);
    if (*count == 0)
        fprintf(stderr, "error: %s holds no data\n", path);
    return lines;
}

static void free_lines(char **lines, int count)
{
    int i;

    for (i = 0; i < count; i++)
        free(lines[i]);
    free(lines);
}

int case_read(const char *rows_path, const char *settings_path,
              struct case_events *events)
{
    int row_count, settings_count;
    char **rows = read_lines(rows_path, &row_count);
    char **settings = read_lines(settings_path, &settings_count);
    uint32_t fields[CASE_LANES];
    int status = -1;
    int e, row, l;

    memset(events, 0, sizeof *events);
    if (rows == NULL || settings == NULL || row_count == 0 || settings_count == 0)
        goto done;
    if (row_count % CASE_ROWS != 0 || row_count / CASE_ROWS != settings_count) {
        fprintf(stderr, "error: %d rows do not make %d events of %d rows\n",
                row_count, settings_count, CASE_ROWS);
        goto done;
    }

    events->count = settings_count;
    events->tower = calloc((size_t)settings_count, sizeof(gambrel_map));
    events->settings = calloc((size_t)settings_count, sizeof(struct gambrel_settings));

    /* Unpack the rows of each event */
    for (e = 0; e < events->count; e++) {
        for (row = 0; row < CASE_ROWS; row++) {
            if (parse_fields(rows[e * CASE_ROWS + row], fields, CASE_LANES, 10) != 0) {
                fprintf(stderr, "error: %s: bad row %d of event %d\n", rows_path, row, e);
                goto done;
            }
            for (l = 0; l < CASE_LANES; l++)
                events->tower[e][row / 2][l + (row % 2) * CASE_LANES] = (uint16_t)fields[l];
        }
    }

    /* Unpack the settings of each event */
    for (e = 0; e < events->count; e++) {
        struct gambrel_settings *entry = &events->settings[e];

        if (parse_fields(settings[e], fields, 1, 24) != 0 || fields[0] >> 22 != 0) {
            fprintf(stderr, "error: %s: bad settings of event %d\n", settings_path, e);
            goto done;
        }
        entry->flow_enable = (int)(fields[0] & 1u);
        entry->mask_enable = (int)(fields[0] >> 1 & 1u);
        entry->mask_threshold = fields[0] >> 2 & 0x3ffu;
        entry->jet_threshold = fields[0] >> 12 & 0x3ffu;
    }
    status = 0;

done:
    if (rows != NULL)
        free_lines(rows, row_count);
    if (settings != NULL)
        free_lines(settings, settings_count);
    if (status != 0)
        case_free(events);
    return status;
}

void case_free(struct case_events *events)
{
    free(events->tower);
    free(events->settings);
    memset(events, 0, sizeof *events);
}
