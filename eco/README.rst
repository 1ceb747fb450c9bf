ECO 1
=====

These scripts take ``scan_en`` to the core and tx ``se_meta`` flops from the
port net on the routed database of release 1.0, as release 1.1 did. They run
at commit ``ed51f02`` (``make eco1`` there, with ``signoff/heron_orx_eco1.toml``
for its sign-off). Since release 1.2 the place stage makes the same change,
so neither the build nor CI calls them. Run r19's record describes them.
