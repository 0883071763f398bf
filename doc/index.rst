Selkirk-R2M documents
=====================

Selkirk-R2M is the ring-to-mesh gateway of the 64-core server processor,
built in ASAP7.

=========================================================  ==================================================
Document                                                   Contents
=========================================================  ==================================================
`Selkirk-R2M specification <specification.rst>`_           the design, its floorplan, clocking, sizes and
                                                           margins
`Interface of r2m_top <interface.rst>`_                    ports, formats, registers and what is seen at them
`Selkirk-R2M integration notes <integration.rst>`_         what the chip must provide, and the hand-off views
`Timing budgets and exceptions <timing.rst>`_              lane port budgets, multicycle paths and their
                                                           reasons, crossing lists
`Protocol models <protocol_models.rst>`_                   the Murphi models of the credit and ordering rules
`Design review <design_review.rst>`_                       the review's findings and the tests that cover them
`Checks across the hierarchy <hierarchy_checks.rst>`_      flat timing, clock trees through both levels,
                                                           crossing lists, utilization, channels, SLVT share
=========================================================  ==================================================
