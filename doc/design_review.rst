Zephyr-ITP design review
========================

The plan was reviewed against the requirements alone before design work, by reviewers who had no part in it, and once more by a second reading of the plan. Each finding below has a failing case worked through the plan. The fix is in the specification and the RTL, and the last column names the testbench run (`+test=NAME`) or the flow run that covers it. No requirement was eased.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A thread-0 resolve is accepted in cycle 0 and the key registers are restored at the end of cycle 3, but `fetch_ready[0]` was high again in cycle 2. A return accepted then hashes from wrong-path folds and its pop meets the restore on one edge, so the stack pointer stays off by one.
     - serious
     - The repaired thread is not ready in cycles 1 to 3 after the resolve, and the other thread loses only cycle 1.
     - `repair`
   * - DR2
     - Thread 0 is accepted in cycles 0, 2 and 4 while `pred_ready` falls in cycle 4, so three predictions arrive for two queue entries. Refusing at two outstanding gives 0.8 lookups per cycle, and `fetch_ready` must be registered.
     - serious
     - Three queue entries and three credits per thread, each credit held from acceptance to transfer or discard.
     - `workload`, `stall`
   * - DR3
     - After slot 29 the core mispredicts a conditional branch that the block never sees. Wrong-path requests take slots 30 and 31 and push the stack, and no resolve names them, so after 32 such redirects the thread hangs with 64 slots in use.
     - serious
     - A flush form of resolve restores the named slot's checkpoint without applying a branch and frees that slot and every younger one.
     - `flush`
   * - DR4
     - Software writes the commit and then a seed back to back, and the core's shadow load meets the seed while it changes. A second debug command moves the debug address the same way.
     - serious
     - Commits and debug commands load hold registers that alone cross, and a commit or command written while its handshake is open gets the ERROR response.
     - `ahb`
   * - DR5
     - The wrong-path prediction for slot 11 waits at the queue head when the resolve for slot 10 is accepted, and transfers in the next cycle from its register.
     - moderate
     - The interface specification names the two cycles in which such a transfer can happen, and the core judges it by `pred_ckpt`.
     - `stall`
   * - DR6
     - With slots 0 to 63 in use, slot 63 mispredicts and a 6-bit pointer rewinds to 0, equal to the oldest pointer, so the thread reads as empty.
     - moderate
     - A 7-bit in-use count per thread, set on a rewind from the distance to the oldest slot.
     - `exhaust`
   * - DR7
     - The core raises the debug acknowledge, `rst_n` falls and the reset clears the data register before the fabric samples it, so the fabric reads zero with an OK status.
     - moderate
     - The core's debug data and error registers have no reset.
     - `debug`
   * - DR8
     - A debug read taken during the table clear takes its bank under the 16-cycle rule, so one row keeps its power-up contents and `pred_hit` can be unknown.
     - moderate
     - A debug read during reset or the clear completes with the error flag, and nothing interrupts the clear.
     - `debug`, four-state simulation
   * - DR9
     - At 8 tables the provider takes nine values and a 3-bit field maps table 8 onto the base table's code.
     - moderate
     - The provider field is ceil(log2(N + 1)) bits wide.
     - RTL elaborated and linted at 5, 6, 7 and 8 tables
   * - DR10
     - The fixed 139 x 208 um outline has no room for an eighth table.
     - moderate
     - The outline follows from 56% utilisation with the chosen table count, and the floorplan script derives the columns from it.
     - floorplan and placement run in runs/

Findings of the second reading
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR1
     - Thread 0 has all 64 slots in use, so the next slot to allocate is again the oldest. A flush naming slot 0 can mean a no-op (the next slot) or the discard of all 64 live branches (an older exception), and the port cannot tell them apart.
     - serious
     - A thread is not ready at 63 slots in use, so the next slot is never the oldest live one.
     - `exhaust`
   * - SR2
     - A direct call (slot 5) waits in the queue with `pred_ready` low, and a flush from slot 6 discards every lookup of the thread still inside the block, so slot 5's prediction and metadata never arrive.
     - serious
     - Discard by slot. A flush frees the named slot and younger ones, a request accepted in its own cycle included, and older lookups complete.
     - `stall`, `flush`
   * - SR3
     - A fabric reset during a commit clears a reset hold register while the core may still sample it, so the shadow registers take a mixture of old and cleared bits and keep it until the next core reset.
     - serious
     - Hold registers are not reset, so a fabric reset drops or completes the commit with one whole configuration, and the fabric commits its reset configuration after its reset ends.
     - `reset`
