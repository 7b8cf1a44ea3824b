# Run 22: full-length runs with the receive stage

`make sim-full SIM_JOBS=6` at commit 8845561 (receive stage, receive-clock
DCCAs) repeated the full-length runs of run 16. It took 13 min 59 s on a
machine shared with six nextpnr runs and passed 20 of 20:

| Run | Frames | Lost | Latency, first DA bit in to out | RFC 1242, last bit in to first bit out |
|---|---|---|---|---|
| full_min | 24,000 (3,000 a port) | 0 | at most 1.769 us | at most 1.261 us |
| full_mixed | 3,200 | 0 | at most 16.449 us | at most 15.941 us |
| full_max (1,518 bytes) | 1,200 (150 a port) | 0 | at most 17.801 us | at most 5.597 us |

```
latency: 1200 frames of 1,518 bytes or more, at most 17.801 us against the 20 us bound
20 passed, 0 failed
```

The worst 1,518-byte latency rose by 8 ns against run 16 (17.793 us), within
the one pipe cycle (11.4 ns) that the receive stage adds.
