/* Reference (72,64) SECDED for the testbench, written from the specification's
   description of the code: data bit i sits at the i-th Hamming position that is not
   a power of two, Hamming bit j covers the positions with bit j set, and the top
   bit is the parity of all others. */
#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

static int position(int index)
{
    int count = -1;
    for (int p = 3;; p++) {
        if ((p & (p - 1)) != 0) {
            count++;
            if (count == index)
                return p;
        }
    }
}

static unsigned hamming(uint64_t data)
{
    unsigned h = 0;
    for (int i = 0; i < 64; i++)
        if ((data >> i) & 1)
            h ^= (unsigned)position(i);
    return h & 0x7f;
}

static unsigned parity64(uint64_t value)
{
    value ^= value >> 32;
    value ^= value >> 16;
    value ^= value >> 8;
    value ^= value >> 4;
    value ^= value >> 2;
    value ^= value >> 1;
    return (unsigned)(value & 1);
}

static unsigned parity8(unsigned value)
{
    return parity64(value);
}

/* check bits {parity, hamming[6:0]} of a data word */
int reference_check(unsigned long long data)
{
    unsigned h = hamming(data);
    return (int)(((parity64(data) ^ parity8(h)) << 7) | h);
}

/* corrected data; status 0 clean, 1 corrected, 2 uncorrectable */
unsigned long long reference_decode(unsigned long long data, int check, int *status)
{
    unsigned syndrome = (unsigned)(check & 0x7f) ^ hamming(data);
    unsigned parity = parity64(data) ^ parity8((unsigned)check & 0xff);
    *status = 0;
    if (parity) {
        *status = 1;
        if (syndrome != 0 && (syndrome & (syndrome - 1)) != 0) {
            int found = 0;
            for (int i = 0; i < 64; i++)
                if ((unsigned)position(i) == syndrome) {
                    data ^= (uint64_t)1 << i;
                    found = 1;
                }
            if (!found)
                *status = 2;
        }
    } else if (syndrome != 0) {
        *status = 2;
    }
    return data;
}

#ifdef __cplusplus
}
#endif
