# Agnomen-ACU 160 MHz grade: flow settings over those of the 137 MHz grade,
# by stage. Read only for the build grade160, in place of flow/config.mk.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Design
# Revision 3's sources with the grade's timing patch (make grade160-copy).
# Results repeat exactly at one thread count, which the grade keeps.
ACU_GRADE_THREADS = 8

# Synthesis
# ABC maps against the grade's period, which designs/grade160.json gives.

# Floorplan
# Outline, pins, macros, power grid and spare grid as in the final revision.

# Placement
# As in the final revision.

# Clock tree
# The banks' read cycle keeps about 0.08 ns plus the lead at 6.25 ns, and the
# entry cycle to A_MEN about 0.25 ns less the lead, so the lead comes down
# from 0.44 to 0.15 ns.
export ACU_SRAM_CLOCK_LEAD = 0.15
# At 137 MHz a gate whose enable had under 1.0 ns of ideal-clock slack joined
# the tree late. The period is 1.05 ns shorter and the setup uncertainty
# 0.0315 ns smaller, so the same gates have under -0.02 ns here.
export ACU_LATE_GATE_SLACK = -0.02
# Setup is repaired with the test controls low, as sign-off's functional
# mode times them. The scan enable's 1.875 ns budget in functional mode is
# not met by the repair, and sign-off never times it there.
export ACU_FUNCTIONAL_SETUP = 1
# The slices' valid, filled and ready registers capture the AXI4 valid and
# ready inputs, which also feed the entry gates' enables. Clocked with the
# other registers, some sat up to 0.33 ns after the mean at the fast corner,
# and the hold repair put a 0.7 ns delay cell on m_axi_awready that failed
# the downstream AW slice's gates by 0.52 ns. Joined one level early, their
# input hold is met by the schedule, and the delay cells stay off those nets.
export ACU_EARLY_REGISTERS = u_slice_*/valid* u_slice_*/filled* u_slice_*/ready*
# Gates joined late for their registers' data inputs. Each slot's operand
# copies (last_q) capture the footprint's carry chain from E1, -0.29 ns at
# global route with 3.0 ns to spare on the paths they launch. E1's cache,
# prot and qos bits have their own gate for this, and u_cfg's read data
# captures the read-back chains.
export ACU_LATE_GATES = gen_slot*u_operand_gate/u_gate u_walk_entry/u_e1_attribute_gate/u_gate u_cfg/u_response_gate/u_gate

# Global route
# As in the final revision.

# Routing
# As in the final revision.

# Routed ECO
# Functional setup that the routed ECO stage aims at
ACU_GRADE_ECO_SETUP_TARGET = 0.05
