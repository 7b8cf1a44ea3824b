# Run 44: patch and shifter in the strip of their engine

`make -j4 full` ran on seeds 1 to 4 with the RTL of run 43 and the floorplan
rule changed so that each pipe's header patch and deletion shifter go to the
strip of its engine (an inner strip) instead of the outer strip of its egress.

| Strip | Cells |
|---|---|
| strip_1 | 15,286 |
| strip_2 | 18,365 |
| strip_3 | 18,375 |
| strip_4 | 15,264 |

The heap placer printed no iteration on any seed in the 33 minutes after
"Running main analytical placer" (08:09 to 08:42), and the run was stopped.

## Cause

The inner strips then hold one pipe's format table and the other pipe's
engine, patch and shifter: about 8,400 LUTs and 8,550 flops of their 10,880
sites. Run 24 had already seen the legaliser fail or slow down once the inner
strips held 80 % of their flop sites, and this run sat in its first
legalisation on every seed.

## Fix

Run 45 moves the patch alone. The outer strips then hold about 9,400 LUTs
(86 %) and the inner ones about 7,700 LUTs and 8,000 flops (73 %).
