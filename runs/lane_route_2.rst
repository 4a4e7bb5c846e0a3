Lane repair in both modes
=========================

With mode shift loaded beside func, the tree stage met setup and hold in all four scenes, but
the global-route stage came out with shift slow at -0.94 ns of setup and -1.26 ns of hold. The
worst path started at ``tpl_wdata[19]`` with its input delay counted from 0 ns rather than from
the tree's arrival::

    0.000    0.000   clock network delay (propagated)
    0.000    0.000 ^ input external delay
   -1.511           slack (VIOLATED)

Each stage opens the database in a fresh session and reads the constraints of both modes. The
port budgets ask for the clock's mean arrival in the mode that is being read, and mode shift had
no scene yet when its constraints were read, so the budgets fell back to the ideal clock. The
repair at global route then padded paths to meet a wrong requirement. Each mode now gets its
scenes before its constraints.

The same run showed the adc_clk tree at 1.6 ns from the lane's pin, against 0.64 ns in func
alone. In shift test_clk drives both domains, and the tree builder balanced the two trees as one
clock. The tree is now built in func alone, and shift joins for the repairs.

.. table:: Lane, global route

   ====================== ============= =============
   figure                 before        after
   ====================== ============= =============
   setup WNS, shift slow  -0.943 ns     +0.807 ns
   hold WNS, shift slow   -1.256 ns     +0.234 ns
   adc_clk tree latency   1.60 ns       0.93 ns
   ====================== ============= =============
