Revision B
==========

Revision B is revision A with two metal-only changes. The RTL in ``rtl/``
stays that of revision A, so that every make target still builds A, and each
change is kept here as a patch against it. The behaviour of both changes is
given in the Chiastolite-RTE specification, section Revision B, and the new
response bit in the Chiastolite-RTE interface, section Revision B.

=========================  ===============  ===============================================
Patch                      Level            Change
=========================  ===============  ===============================================
``rte_slice_b.patch``      ``rte_slice``    In ``rte_slice_merge``, an equal-length add
                                            onto a static stored leaf writes only a static
                                            leaf. One term is added to ``add_equal`` of
                                            each leaf, and no register is added.
``rte_planner_b.patch``    ``rte_planner``  ``rte_planner_parser`` gains the sticky flag
                                            ``pool_exceeded``, set by a record taken for
                                            the batch with a block pointer at or above the
                                            pool size. The ``reserved`` register of
                                            ``rte_planner_response`` loads the flag in
                                            place of the tie, which stays unloaded, and
                                            ``rte_planner`` wires the two together.
=========================  ===============  ===============================================

``make rtl-b`` writes ``build/eco/rtl_b/`` anew from ``rtl/`` and applies both
patches with ``patch --fuzz=0 -p2``. A hunk whose context does not match
exactly stops make, since revision B is proven against this copy. The patches
carry paths from the repository's root, so ``git apply --check eco/*.patch``
also tests them against ``rtl/``.

A patch is changed by editing a copy of ``build/eco/rtl_b/`` and taking
``diff -u`` against ``rtl/`` with the labels ``a/rtl/FILE`` and ``b/rtl/FILE``.
